import re

KEPT_GROUPS = {"library", "cell", "pin", "bus", "ff", "latch", "statetable", "test_cell"}
TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\s*\n|[{}();:,]|[^\s{}();:,"\\]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def pins(self):
        return {pin.args[0]: pin for pin in self.find("pin") + self.find("bus") if pin.args}


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*") or token.startswith("\\"):
            continue
        if token.startswith('"'):
            token = token[1:-1]
        yield token


def read(path):
    with open(path) as stream:
        stream_tokens = list(tokens(stream.read()))
    root = Group("root", [])
    stack = [root]
    skip = 0
    position = 0
    while position < len(stream_tokens):
        token = stream_tokens[position]
        if token == "}":
            if skip:
                skip -= 1
            else:
                stack.pop()
            position += 1
            continue
        following = stream_tokens[position + 1] if position + 1 < len(stream_tokens) else ""

        # SIMPLE ATTRIBUTE
        if following == ":":
            if not skip:
                stack[-1].attrs[token] = stream_tokens[position + 2]
            position += 3
            if position < len(stream_tokens) and stream_tokens[position] == ";":
                position += 1
            continue

        # GROUP OR COMPLEX ATTRIBUTE
        if following == "(":
            end = position + 2
            depth = 1
            while depth:
                if stream_tokens[end] == "(":
                    depth += 1
                elif stream_tokens[end] == ")":
                    depth -= 1
                end += 1
            args = [item for item in stream_tokens[position + 2:end - 1] if item != ","]
            if end < len(stream_tokens) and stream_tokens[end] == "{":
                if skip or token not in KEPT_GROUPS:
                    skip += 1
                else:
                    group = Group(token, args)
                    stack[-1].groups.append(group)
                    stack.append(group)
                end += 1
            elif end < len(stream_tokens) and stream_tokens[end] == ";":
                end += 1
            position = end
            continue
        position += 1
    return root


def cells(paths):
    found = {}
    for path in paths:
        for library in read(path).find("library"):
            for cell in library.find("cell"):
                found[cell.args[0]] = cell
    return found


def directions(cell):
    result = {}
    for name, pin in cell.pins().items():
        direction = pin.attrs.get("direction", "")
        if direction == "internal":
            continue
        if pin.kind == "bus":
            bits = bus_bits(pin)
            result.update({bit: direction for bit in bits})
        result[name] = direction
    return result


def bus_bits(pin):
    width = pin.attrs.get("bus_type", "")
    match = re.search(r"(\d+)", width)
    name = pin.args[0]
    if not match:
        return []
    return [f"{name}[{index}]" for index in range(int(match.group(1)))]


# FUNCTION STRINGS

class ExpressionError(Exception):
    pass


def to_verilog(function):
    """Liberty Boolean function to a Verilog expression."""
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", function)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    # Juxtaposed factors are ANDed, as in "A B".
    def parse_and():
        terms = [parse_not()]
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^", "'")):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_not():
        if peek() == "!":
            take()
            return "~" + parse_not()
        term = parse_atom()
        while peek() == "'":
            take()
            term = "~" + term
        return term

    def parse_atom():
        token = take() if peek() is not None else None
        if token == "(":
            inner = parse_or()
            if take() != ")":
                raise ExpressionError(function)
            return inner
        if token in ("0", "1"):
            return "1'b" + token
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ExpressionError(function)
        return token

    expression = parse_or()
    if position != len(items):
        raise ExpressionError(function)
    return expression


def names(function):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", function))
