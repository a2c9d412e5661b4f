import numpy as np

SIZE = 64
ONE = 16384                     # 1.0 in Q1.14
LIMIT = 32767                   # every stored word saturates to +-LIMIT
HALF = 1 << 13                  # rounding constant of a 14-bit shift
ITERATIONS = 16
ANGLE = [51472, 30386, 16055, 8150, 4091, 2047, 1024, 512,
         256, 128, 64, 32, 16, 8, 4, 2]          # atan(2^-i) * 2^16
GAIN_INVERSE = 39797            # 2^16 / prod(sqrt(1 + 2^-2i))
NORM_BITS = 16                  # CORDIC inputs scaled to 16 magnitude bits
NEWTON_THREE = 3 << 28          # 3.0 in the Q2.28 norm format


def saturate(value):
    return np.clip(value, -LIMIT, LIMIT)


def round14(value):
    return (value + HALF) >> 14


def pair_order():
    """Column pairs of one sweep, round by round."""
    pairs = []
    for round_index in range(SIZE - 1):
        pairs.append((round_index, SIZE - 1))
        for step in range(1, SIZE // 2):
            p = (round_index - step) % (SIZE - 1)
            q = (round_index + step) % (SIZE - 1)
            pairs.append((p, q))
    return pairs


ROUNDS = np.array(pair_order(), dtype=np.int64).reshape(SIZE - 1, SIZE // 2, 2)


def normalize(x, y):
    """Scale x (>= 0) and y so that the larger magnitude has NORM_BITS bits."""
    magnitude = x | np.abs(y)
    # frexp is exact here because every magnitude is below 2^53
    length = np.frexp(magnitude.astype(np.float64))[1].astype(np.int64)
    up = np.maximum(NORM_BITS - length, 0)
    down = np.maximum(length - NORM_BITS, 0)
    return (x << up) >> down, (y << up) >> down


def cordic(alpha, beta, gamma):
    """Cosine and sine (Q1.14) of the rotation that zeroes gamma, for arrays of pairs."""
    x = beta - alpha
    y = 2 * gamma
    negative = x < 0
    x = np.where(negative, -x, x)
    y = np.where(negative, -y, y)
    x, y = normalize(x, y)
    bypass = y == 0

    # vectoring gives twice the angle
    z = np.zeros_like(x)
    for i in range(ITERATIONS):
        sign = 1 - 2 * (y < 0)
        x, y = x + sign * (y >> i), y - sign * (x >> i)
        z = z + sign * ANGLE[i]

    # rotation of the gain-corrected unit vector by half of it
    z = z >> 1
    x = np.full_like(z, GAIN_INVERSE)
    y = np.zeros_like(z)
    for i in range(ITERATIONS):
        sign = 1 - 2 * (z < 0)
        x, y = x - sign * (y >> i), y + sign * (x >> i)
        z = z - sign * ANGLE[i]

    cosine = np.minimum((x + 2) >> 2, ONE)
    sine = (y + 2) >> 2
    cosine = np.where(bypass, ONE, cosine)
    sine = np.where(bypass, 0, sine)
    return cosine, sine


def rotate(matrix, p, q, cosine, sine):
    """Rotate column arrays p and q of matrix in place."""
    column_p = matrix[:, p]
    column_q = matrix[:, q]
    matrix[:, p] = saturate(round14(cosine * column_p - sine * column_q))
    matrix[:, q] = saturate(round14(sine * column_p + cosine * column_q))


class Engine:
    def __init__(self, orthonormalize=True):
        self.orthonormalize = orthonormalize
        self.clear()

    def clear(self):
        self.B = np.zeros((SIZE, SIZE), dtype=np.int64)
        self.V = np.eye(SIZE, dtype=np.int64) * ONE
        self.slot = 0
        self.leading = []

    # ROW ROTATION
    def rotate_row(self, row):
        a = np.asarray(row, dtype=np.int64)
        self.B[self.slot, :] = saturate(round14(a @ self.V))

    # JACOBI SWEEP
    def sweep(self):
        for pairs in ROUNDS:
            p = pairs[:, 0]
            q = pairs[:, 1]
            column_p = self.B[:, p]
            column_q = self.B[:, q]
            alpha = np.sum(column_p * column_p, axis=0)
            beta = np.sum(column_q * column_q, axis=0)
            gamma = np.sum(column_p * column_q, axis=0)
            cosine, sine = cordic(alpha, beta, gamma)
            rotate(self.B, p, q, cosine, sine)
            rotate(self.V, p, q, cosine, sine)

    # GRAM-SCHMIDT
    def gram_schmidt(self):
        V = self.V
        B = self.B
        for k in range(SIZE):
            norm = int(V[:, k] @ V[:, k])
            scale = min(max((NEWTON_THREE - norm + (1 << 14)) >> 15, 0), LIMIT)
            V[:, k] = saturate(round14(scale * V[:, k]))
            B[:, k] = saturate(round14(scale * B[:, k]))
            if k == SIZE - 1:
                break
            rest = slice(k + 1, SIZE)
            dot = V[:, k] @ V[:, rest]
            weight = saturate(round14(dot))
            V[:, rest] = saturate(round14(ONE * V[:, rest] - np.outer(V[:, k], weight)))
            B[:, rest] = saturate(round14(ONE * B[:, rest] - np.outer(B[:, k], weight)))

    # PROJECTION
    def choose_leading(self, components):
        norms = np.sum(self.B * self.B, axis=0)
        order = sorted(range(SIZE), key=lambda k: (-int(norms[k]), k))
        self.leading = order[:components]
        return self.leading

    def project(self, components):
        leading = self.choose_leading(components)
        weights = self.B[self.slot, :].copy()
        weights[leading] = 0
        clean = saturate(round14(self.V @ weights))
        return [int(value) for value in clean]

    def frame(self, row, sweeps, components):
        assert len(row) == SIZE and all(abs(int(x)) <= 4095 for x in row)
        assert 1 <= sweeps <= 15 and 1 <= components <= 3
        self.rotate_row(row)
        for _ in range(sweeps):
            self.sweep()
        if self.orthonormalize:
            self.gram_schmidt()
        clean = self.project(components)
        self.slot = (self.slot + 1) % SIZE
        return clean
