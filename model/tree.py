from dataclasses import dataclass, field

from .kmac import MESSAGE_BYTES, digest_to_bytes, held_state, message_block, node_digest

LINE_BYTES = 64
FANOUT = 8
MIN_HEIGHT = 1
MAX_HEIGHT = 8
REGION_ALIGN = 512
ADDRESS_BITS = 40
ZERO_LINE = bytes(LINE_BYTES)


class JobError(ValueError):
    pass


@dataclass(frozen=True)
class Region:
    """A protected region of 8**height leaves and the node arrays of its levels.

    level_bases[k - 1] is LEVEL_BASE[k] for k = 1 to height.
    """

    base: int
    height: int
    level_bases: tuple

    def level_base(self, level):
        if level == 0:
            return self.base
        return self.level_bases[level - 1]

    def level_count(self, level):
        return FANOUT ** (self.height - level)

    def address(self, level, index):
        if not 0 <= index < self.level_count(level):
            raise IndexError(f"node {index} is outside level {level}")
        return self.level_base(level) + LINE_BYTES * index

    @property
    def leaf_count(self):
        return self.level_count(0)

    @property
    def parent_count(self):
        return sum(self.level_count(level) for level in range(1, self.height + 1))

    @property
    def node_count(self):
        return self.leaf_count + self.parent_count

    def validate(self):
        # Level arrays need only line alignment here, because the engine writes parent lines one at a time.
        if not MIN_HEIGHT <= self.height <= MAX_HEIGHT:
            raise JobError(f"height {self.height} outside {MIN_HEIGHT} to {MAX_HEIGHT}")
        if len(self.level_bases) != self.height:
            raise JobError("one level base is needed for each level 1 to height")
        if self.base % REGION_ALIGN:
            raise JobError(f"region base {self.base:#x} is not {REGION_ALIGN}-byte aligned")

        spans = []
        for level in range(self.height + 1):
            start = self.level_base(level)
            end = start + LINE_BYTES * self.level_count(level)
            if start < 0 or start % LINE_BYTES:
                raise JobError(f"level {level} base {start:#x} is not line aligned")
            if end > 1 << ADDRESS_BITS:
                raise JobError(f"level {level} array passes 2**{ADDRESS_BITS}")
            spans.append((start, end, level))

        spans.sort()
        for (_, end, level), (start, _, other) in zip(spans, spans[1:]):
            if start < end:
                raise JobError(f"level {level} array overlaps level {other} array")


@dataclass
class JobResult:
    root: int
    parent_writes: list = field(default_factory=list)  # (address, line) in post-order
    leaf_writes: list = field(default_factory=list)  # (address, line), zeroing jobs only
    digests: dict = field(default_factory=dict)  # (level, index) -> digest

    @property
    def node_count(self):
        return len(self.digests)


# NODE FORMAT

def node_message(address, level, line):
    """Node address as 8 bytes little-endian, then the level byte, then the 64-byte line."""
    if not 0 <= address < 1 << ADDRESS_BITS:
        raise ValueError(f"address {address:#x} is outside the {ADDRESS_BITS}-bit space")
    if len(line) != LINE_BYTES:
        raise ValueError("line must be 64 bytes")
    message = address.to_bytes(8, "little") + bytes([level]) + bytes(line)
    assert len(message) == MESSAGE_BYTES
    return message


def parent_line(digests):
    """Eight child digests, child 0 in bytes 0 to 7, each stored little-endian."""
    if len(digests) != FANOUT:
        raise ValueError("a parent line holds eight digests")
    return b"".join(digest_to_bytes(digest) for digest in digests)


def line_to_int(line):
    """A line as a 512-bit integer, byte i at bits 8i + 7 down to 8i (AXI byte lanes)."""
    return int.from_bytes(line, "little")


def int_to_line(value):
    return value.to_bytes(LINE_BYTES, "little")


# TREE WALK

def _walk(key, region, read_leaf):
    region.validate()
    held = held_state(key)
    result = JobResult(root=0)

    def build(level, index):
        address = region.address(level, index)
        if level == 0:
            line = read_leaf(address)
        else:
            line = parent_line([build(level - 1, FANOUT * index + i) for i in range(FANOUT)])
            result.parent_writes.append((address, line))
        digest = node_digest(held, message_block(node_message(address, level, line)))
        result.digests[(level, index)] = digest
        return digest

    result.root = build(region.height, 0)
    return result


def _leaf_reader(memory):
    def read(address):
        line = memory(address) if callable(memory) else memory[address]
        if isinstance(line, int):
            line = int_to_line(line)
        if len(line) != LINE_BYTES:
            raise ValueError(f"leaf line at {address:#x} is not 64 bytes")
        return bytes(line)
    return read


def rekey_job(key, region, memory):
    """Rebuild the tree over the leaf lines in memory, a mapping or callable from byte address to line."""
    return _walk(key, region, _leaf_reader(memory))


def zeroing_job(key, region):
    """Rebuild the tree of a hot-added region, whose leaves the engine writes as zeros."""
    result = _walk(key, region, lambda address: ZERO_LINE)
    result.leaf_writes = [(region.address(0, index), ZERO_LINE) for index in range(region.leaf_count)]
    return result


def rekey_root(key, region, memory):
    return rekey_job(key, region, memory).root


def zeroing_root(key, region):
    return zeroing_job(key, region).root
