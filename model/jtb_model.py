import sys
from dataclasses import dataclass, field

CHUNK_BYTES = 512
STACK_LEVELS = 1024
LENGTH_MAX = (1 << 24) - 1
COUNT_MAX = (1 << 24) - 1
NO_MATCH = 0xFFFFFFFF

# error bits, as STATUS[15:8]
TYPE_MISMATCH = 0x01
CLOSE_UNMATCHED = 0x02
DEPTH_OVERFLOW = 0x04
OPEN_AT_END = 0x08
STRING_OPEN = 0x10

ERROR_NAMES = {
    TYPE_MISMATCH: "type_mismatch",
    CLOSE_UNMATCHED: "close_unmatched",
    DEPTH_OVERFLOW: "depth_overflow",
    OPEN_AT_END: "open_at_end",
    STRING_OPEN: "string_open",
}

QUOTE = ord('"')
BACKSLASH = ord("\\")
OPEN_BYTES = b"{["
CLOSE_BYTES = b"}]"
SEPARATOR_BYTES = b",:"
WHITESPACE_BYTES = b" \t\n\r"
NOT_SCALAR_BYTES = OPEN_BYTES + CLOSE_BYTES + SEPARATOR_BYTES + WHITESPACE_BYTES + b'"'

SCALAR = "scalar"
OPEN = "open"
CLOSE = "close"


@dataclass
class Token:
    kind: str
    char: int
    offset: int
    length: int


@dataclass
class ChunkSummary:
    entries: int = 0
    closes: int = 0
    opens: int = 0

    @property
    def leftovers(self):
        return self.closes + self.opens


@dataclass
class Result:
    entries: list
    errors: int
    chunks: list = field(default_factory=list)
    max_depth: int = 0


def scan(document):
    tokens = []
    state = "out"
    start = 0

    for offset, byte in enumerate(document):
        if state == "escape":
            state = "string"
            continue

        if state == "string":
            if byte == BACKSLASH:
                state = "escape"
            elif byte == QUOTE:
                tokens.append(Token(SCALAR, QUOTE, start, offset + 1 - start))
                state = "out"
            continue

        if byte not in NOT_SCALAR_BYTES:
            if state != "scalar":
                start = offset
                state = "scalar"
            continue

        if state == "scalar":
            tokens.append(Token(SCALAR, document[start], start, offset - start))
            state = "out"

        if byte == QUOTE:
            start = offset
            state = "string"
        elif byte in OPEN_BYTES:
            tokens.append(Token(OPEN, byte, offset, 1))
        elif byte in CLOSE_BYTES:
            tokens.append(Token(CLOSE, byte, offset, 1))

    # token cut off by the document's end
    string_open = state in ("string", "escape")
    if state != "out":
        tokens.append(Token(SCALAR, document[start], start, len(document) - start))

    return tokens, string_open


def same_type(open_char, close_char):
    return OPEN_BYTES.index(open_char) == CLOSE_BYTES.index(close_char)


def match_brackets(tokens, chunk_count):
    partner = [None] * len(tokens)
    chunks = [ChunkSummary() for _ in range(chunk_count)]
    errors = 0

    def pair(open_index, close_index):
        nonlocal errors
        partner[open_index] = close_index
        partner[close_index] = open_index
        if not same_type(tokens[open_index].char, tokens[close_index].char):
            errors |= TYPE_MISMATCH

    # brackets of each chunk, in document order
    brackets = [[] for _ in range(chunk_count)]
    for index, token in enumerate(tokens):
        chunks[token.offset // CHUNK_BYTES].entries += 1
        if token.kind != SCALAR:
            brackets[token.offset // CHUNK_BYTES].append(index)

    depth = 0
    max_depth = 0
    stack = []

    for number in range(chunk_count):

        # local matching
        local_stack = []
        leftover_closes = []
        for index in brackets[number]:
            if tokens[index].kind == OPEN:
                local_stack.append(index)
            elif local_stack:
                pair(local_stack.pop(), index)
            else:
                leftover_closes.append(index)
        leftover_opens = local_stack
        chunks[number].closes = len(leftover_closes)
        chunks[number].opens = len(leftover_opens)

        # leftovers against the global stack
        for index in leftover_closes:
            if depth == 0:
                errors |= CLOSE_UNMATCHED
            elif depth > STACK_LEVELS:
                depth -= 1
            else:
                pair(stack.pop(), index)
                depth -= 1

        for index in leftover_opens:
            depth += 1
            if depth <= STACK_LEVELS:
                stack.append(index)
            else:
                errors |= DEPTH_OVERFLOW
        max_depth = max(max_depth, depth)

    if stack:
        errors |= OPEN_AT_END

    return partner, errors, chunks, max_depth


def element_counts(tokens, partner):
    direct = [0] * len(tokens)

    # Every open is pushed and every close pops, whether or not the two are
    # matched. This is the nesting that the lanes and the merge count by, and
    # an overflowed open keeps its own entries away from its parent.
    containers = []
    for index, token in enumerate(tokens):
        if token.kind == CLOSE:
            if containers:
                container = containers.pop()
                assert partner[index] in (None, container)
                assert partner[index] is not None or partner[container] is None
            continue

        if containers:
            direct[containers[-1]] += 1
        if token.kind == OPEN:
            containers.append(index)

    counts = [0] * len(tokens)
    for index, token in enumerate(tokens):
        if token.kind != OPEN or partner[index] is None:
            continue
        count = direct[index]
        if token.char == ord("{"):
            count //= 2
        counts[index] = min(count, COUNT_MAX)
    return counts


def encode(token, partner, count):
    if token.kind == SCALAR:
        return token.char << 56 | min(token.length, LENGTH_MAX) << 32 | token.offset
    index = NO_MATCH if partner is None else partner
    if token.kind == OPEN:
        return token.char << 56 | count << 32 | index
    return token.char << 56 | index


def build_tape(document, counts):
    document = bytes(document)
    chunk_count = (len(document) + CHUNK_BYTES - 1) // CHUNK_BYTES

    tokens, string_open = scan(document)
    partner, errors, chunks, max_depth = match_brackets(tokens, chunk_count)
    if string_open:
        errors |= STRING_OPEN

    if counts:
        element_count = element_counts(tokens, partner)
    else:
        element_count = [0] * len(tokens)

    entries = []
    for index, token in enumerate(tokens):
        entries.append(encode(token, partner[index], element_count[index]))

    return Result(entries, errors, chunks, max_depth)


def error_names(errors):
    return [name for bit, name in ERROR_NAMES.items() if errors & bit]


def main():
    counts = "--counts" in sys.argv[1:]
    paths = [argument for argument in sys.argv[1:] if argument != "--counts"]
    if len(paths) != 1:
        sys.exit("usage: jtb_model.py [--counts] DOCUMENT")

    with open(paths[0], "rb") as handle:
        result = build_tape(handle.read(), counts)

    for index, entry in enumerate(result.entries):
        print(f"{index:8d} {entry:016x}")
    print("errors:", " ".join(error_names(result.errors)) or "none")


if __name__ == "__main__":
    main()
