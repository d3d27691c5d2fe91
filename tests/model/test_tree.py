import random

import pytest
from Crypto.Hash import KMAC128

from model import JobError, Region, rekey_job, rekey_root, zeroing_job, zeroing_root
from model.kmac import key_from_shares

KEY = bytes(range(0xA0, 0xC0))


def independent_digest(key, address, level, line):
    mac = KMAC128.new(key=key, mac_len=8, custom=b"")
    mac.update(address.to_bytes(8, "little") + bytes([level]) + line)
    return mac.digest()


def independent_tree(key, base, height, level_bases, leaves):
    """Level-by-level rebuild: returns the root bytes and a dict of parent lines by address."""
    digests = [independent_digest(key, base + 64 * j, 0, line) for j, line in enumerate(leaves)]
    lines = {}
    for level in range(1, height + 1):
        parents = []
        for j in range(len(digests) // 8):
            line = b"".join(digests[8 * j:8 * j + 8])
            address = level_bases[level - 1] + 64 * j
            lines[address] = line
            parents.append(independent_digest(key, address, level, line))
        digests = parents
    assert len(digests) == 1
    return digests[0], lines


def make_region(height, base=0x12_3456_0000):
    level_bases = tuple(0x80_0000_0000 + (level << 24) for level in range(1, height + 1))
    return Region(base=base, height=height, level_bases=level_bases)


def random_leaves(region, seed):
    rng = random.Random(seed)
    return {region.address(0, j): rng.randbytes(64) for j in range(region.leaf_count)}


# REKEY

@pytest.mark.parametrize("height", [1, 2])
def test_rekey_against_independent(height):
    region = make_region(height)
    memory = random_leaves(region, height)
    leaves = [memory[region.address(0, j)] for j in range(region.leaf_count)]
    root, lines = independent_tree(KEY, region.base, height, region.level_bases, leaves)

    result = rekey_job(KEY, region, memory)
    assert result.root == int.from_bytes(root, "little")
    assert dict(result.parent_writes) == lines
    assert len(result.parent_writes) == len(lines)
    assert result.leaf_writes == []
    assert result.node_count == region.leaf_count + region.parent_count
    assert result.parent_writes[-1][0] == region.level_bases[-1]


def test_rekey_height_three():
    region = make_region(3, base=0x200)
    memory = random_leaves(region, 33)
    leaves = [memory[region.address(0, j)] for j in range(region.leaf_count)]
    root, lines = independent_tree(KEY, region.base, 3, region.level_bases, leaves)

    result = rekey_job(KEY, region, memory)
    assert result.root == int.from_bytes(root, "little")
    assert dict(result.parent_writes) == lines
    assert result.node_count == 512 + 64 + 8 + 1


def test_post_order_of_parent_writes():
    region = make_region(2)
    result = rekey_job(KEY, region, random_leaves(region, 2))
    expected = [region.address(1, j) for j in range(8)] + [region.address(2, 0)]
    assert [address for address, _ in result.parent_writes] == expected


def test_memory_callable_and_integer_lines():
    region = make_region(1)
    memory = random_leaves(region, 9)
    as_integers = {address: int.from_bytes(line, "little") for address, line in memory.items()}
    root = rekey_root(KEY, region, memory)
    assert rekey_root(KEY, region, memory.__getitem__) == root
    assert rekey_root(KEY, region, as_integers) == root


def test_key_shares():
    region = make_region(1)
    memory = random_leaves(region, 4)
    share0 = random.Random(8).getrandbits(256)
    share1 = share0 ^ int.from_bytes(KEY, "little")
    assert rekey_root(key_from_shares(share0, share1), region, memory) == rekey_root(KEY, region, memory)


def test_root_sensitivity():
    region = make_region(2)
    memory = random_leaves(region, 5)
    root = rekey_root(KEY, region, memory)

    flipped = dict(memory)
    address = region.address(0, 37)
    flipped[address] = bytes([memory[address][0] ^ 0x01]) + memory[address][1:]
    assert rekey_root(KEY, region, flipped) != root

    moved = Region(base=region.base + 0x1_0000_0000, height=2, level_bases=region.level_bases)
    shifted = {address + 0x1_0000_0000: line for address, line in memory.items()}
    assert rekey_root(KEY, moved, shifted) != root


# ZEROING

@pytest.mark.parametrize("height", [1, 2])
def test_zeroing_against_independent(height):
    region = make_region(height)
    leaves = [bytes(64)] * region.leaf_count
    root, lines = independent_tree(KEY, region.base, height, region.level_bases, leaves)

    result = zeroing_job(KEY, region)
    assert result.root == int.from_bytes(root, "little")
    assert zeroing_root(KEY, region) == result.root
    assert dict(result.parent_writes) == lines
    assert result.leaf_writes == [(region.base + 64 * j, bytes(64)) for j in range(region.leaf_count)]
    assert result.node_count == region.node_count


# JOB CHECKS

@pytest.mark.parametrize(
    "base, height, level_bases",
    [
        (0x0, 0, ()),
        (0x0, 9, tuple(0x1000_0000 * k for k in range(1, 10))),
        (0x100, 1, (0x1000,)),
        (0x0, 1, (0x1040 + 8,)),
        (0x0, 2, (0x1000,)),
        (0x0, 1, (0x1C0,)),
        (0x0, 2, (0x1000, 0x1040)),
        ((1 << 40) - 0x200, 2, (0x1000, 0x2000)),
        (0x0, 1, (1 << 40,)),
    ],
)
def test_job_errors(base, height, level_bases):
    region = Region(base=base, height=height, level_bases=level_bases)
    with pytest.raises(JobError):
        rekey_job(KEY, region, lambda address: bytes(64))
    with pytest.raises(JobError):
        zeroing_job(KEY, region)


def test_job_at_top_of_address_space():
    region = Region(base=(1 << 40) - 0x200, height=1, level_bases=((1 << 40) - 0x240,))
    region.validate()
    assert zeroing_job(KEY, region).parent_writes[0][0] == (1 << 40) - 0x240
