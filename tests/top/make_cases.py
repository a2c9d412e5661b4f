import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import top as model

# Command codes understood by top_tb
WRITE = 1
READ = 2
DELIVER = 3
EXPECT = 4
WAIT = 5
READY = 6


class Case:
    def __init__(self):
        self.top = model.Top()
        self.lines = []

    # Expected frames are queued ahead of the event, because a result frame
    # can begin before the bench has finished the event that started it.
    def write(self, addr, data):
        error = self.top.apb_write(addr, data)
        self.expect(self.top.last_frames)
        self.lines.append(f"{WRITE} {addr:x} {data & 0xFFFFFFFF:x} {int(error)}")

    def read(self, addr):
        data, error = self.top.apb_read(addr)
        self.lines.append(f"{READ} {addr:x} {data:x} {int(error)}")

    def deliver(self, channel, energies):
        frames = self.top.deliver(channel, energies)
        self.expect(frames)
        self.lines.append(f"{DELIVER} {channel:x} 0 0")
        self.lines += [f"{energy:x}" for energy in energies]

    def timeout(self, cycles):
        self.expect(self.top.timeout())
        self.lines.append(f"{WAIT} {cycles:x} 0 0")

    def wait(self, cycles):
        self.lines.append(f"{WAIT} {cycles:x} 0 0")

    def ready(self, level):
        self.lines.append(f"{READY} {int(level)} 0 0")

    def expect(self, frames):
        for beats in frames:
            self.lines.append(f"{EXPECT} {len(beats):x} 0 0")
            self.lines += [f"{data:x} {last} {user}" for data, last, user in beats]

    def table(self, entries_by_pixel):
        for pixel, entries in entries_by_pixel.items():
            self.top.write_table(pixel, entries)
        words = sorted({pixel >> 1 for pixel in entries_by_pixel})
        for word in words:
            value = self.top.table[word]
            self.write(model.TABLE_ADDR, word)
            self.write(model.TABLE_DATA_LO, value & 0xFFFFFFFF)
            self.write(model.TABLE_DATA_HI, value >> 32)

    def save(self, path):
        Path(path).write_text("\n".join(self.lines) + "\n0 0 0 0\n")


def sum_saturation(path):
    case = Case()
    case.write(model.ENERGY_SHIFT, 0)
    case.write(model.INTEG_SHIFT, 0)
    valid_cell3 = 0x80 | 3
    case.table({5: [valid_cell3] * 4, 6: [valid_cell3, 0, 0, 0], 7: [0x80 | 9, 0x80 | 3, 0x00 | 3, 0x80 | 63]})
    case.write(model.CONTROL, 0xF)
    for level in (0x4000_0000, 0xFFFF_FFFF):
        for channel in range(4):
            energies = [channel * 64 + cell for cell in range(64)]
            energies[3] = level
            case.deliver(channel, energies)
        case.wait(6000)
    case.read(model.IMAGES)
    case.save(path)


def alignment(path, seed=1):
    rng = random.Random(seed)
    case = Case()
    case.write(model.FRAME_TIMEOUT, 3000)
    case.table({p: [rng.choice([0, 0x80]) | rng.randrange(64) for _ in range(4)] for p in rng.sample(range(1024), 40)})
    case.write(model.CONTROL, 0xF)

    def energies():
        return [rng.getrandbits(32) for _ in range(64)]

    # Every channel delivers
    for channel in (2, 0, 3, 1):
        case.deliver(channel, energies())
    case.wait(3000)

    # Channel 1 is late and the timeout forces the image
    for channel in (0, 2, 3):
        case.deliver(channel, energies())
    case.timeout(3200)

    # Channel 0 delivers twice before channel 3 delivers
    for channel in (0, 1, 2):
        case.deliver(channel, energies())
    case.deliver(0, energies())
    for channel in (1, 2, 3):
        case.deliver(channel, energies())
    case.wait(6000)

    # The stream is held, so the next image is skipped
    case.ready(False)
    for channel in range(4):
        case.deliver(channel, energies())
    case.wait(6000)
    case.top.result_busy(True)
    for channel in range(4):
        case.deliver(channel, energies())
    case.wait(200)
    case.ready(True)
    case.top.result_busy(False)
    case.wait(3000)

    # Re-enabling channel 2 clears its history only
    case.write(model.CONTROL, 0xB)
    case.write(model.CONTROL, 0xF)
    for channel in range(4):
        case.deliver(channel, energies())
    case.wait(6000)

    # Disabling the channel still awaited completes the image
    for channel in (0, 1, 3):
        case.deliver(channel, energies())
    case.write(model.CONTROL, 0xB)
    case.wait(6000)

    for addr in (model.IMAGES, model.IMAGES_DROPPED, model.LATE, model.LATE + 4, model.LATE + 8,
                 model.LATE + 12, model.CONTROL, model.STATUS, model.SWEEPS, model.TABLE_ADDR,
                 model.TABLE_DATA_HI, 0x038, 0x041, 0x0C0):
        case.read(addr)
    case.write(model.SWEEPS, 0)
    case.read(model.SWEEPS)
    case.write(model.BP_A1, 0x1234_5678)
    case.read(model.BP_A1)
    case.save(path)


if __name__ == "__main__":
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    sum_saturation(out / "sum_saturation.txt")
    alignment(out / "alignment.txt")
