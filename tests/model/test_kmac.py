import hashlib
import random

import pytest
from Crypto.Hash import KMAC128, cSHAKE128

from model import kmac

# KMAC128 samples #1 and #2 from the NIST examples for SHA-3 Derived Functions (KMAC)
SAMPLE_KEY = bytes(range(0x40, 0x60))
SAMPLE_DATA = bytes([0x00, 0x01, 0x02, 0x03])
SAMPLE_TAGGED = b"My Tagged Application"
SAMPLE_1 = bytes.fromhex("e5780b0d3ea6f7d3a429c5706aa43a00fadbd7d49628839e3187243f456ee14e")
SAMPLE_2 = bytes.fromhex("3b1fba963cd8b0b59e8c1a6d71888b7143651af8ba0a7070c0979e2811324aa5")

# Keccak-f[1600] on the all-zero state, lane 0 of the result
ZERO_STATE_LANE0 = 0xF1258F7940E1DDE7


def reference_kmac(key, data, length_bits, custom=b""):
    mac = KMAC128.new(key=key, mac_len=length_bits // 8, custom=custom)
    mac.update(data)
    return mac.digest()


# ENCODINGS

def test_encodings():
    assert kmac.left_encode(0) == bytes([0x01, 0x00])
    assert kmac.right_encode(0) == bytes([0x00, 0x01])
    assert kmac.left_encode(168) == bytes([0x01, 0xA8])
    assert kmac.right_encode(64) == bytes([0x40, 0x01])
    assert kmac.left_encode(256) == bytes([0x02, 0x01, 0x00])
    assert kmac.encode_string(b"") == bytes([0x01, 0x00])
    assert kmac.encode_string(b"KMAC") == bytes([0x01, 0x20]) + b"KMAC"
    assert len(kmac.bytepad(bytes(200), 168)) == 336
    assert kmac.bytepad(b"", 168) == bytes([0x01, 0xA8]) + bytes(166)


# PERMUTATION AND SPONGE

def test_zero_state_permutation():
    assert kmac.keccak_f(0) & kmac.MASK64 == ZERO_STATE_LANE0
    assert kmac.keccak_round_states(0)[-1] == kmac.keccak_f(0)


def test_state_order():
    state = random.Random(1).getrandbits(1600)
    lanes = kmac.state_to_lanes(state)
    data = kmac.state_to_bytes(state)
    assert kmac.lanes_to_state(lanes) == state
    for index in range(25):
        assert lanes[index] == int.from_bytes(data[8 * index:8 * index + 8], "little")


@pytest.mark.parametrize("length", [0, 1, 73, 166, 167, 168, 169, 400])
def test_shake128_against_hashlib(length):
    data = random.Random(length).randbytes(length)
    assert kmac.shake128(data, 8 * 400) == hashlib.shake_128(data).digest(400)


@pytest.mark.parametrize("custom", [b"", b"Email Signature", bytes(200)])
def test_cshake128_against_pycryptodome(custom):
    data = random.Random(7).randbytes(250)
    expected = cSHAKE128.new(data=data, custom=custom).read(32)
    assert kmac.cshake128(data, 256, b"", custom) == expected


# KMAC128

def test_sp800_185_samples():
    assert kmac.kmac128(SAMPLE_KEY, SAMPLE_DATA, 256) == SAMPLE_1
    assert kmac.kmac128(SAMPLE_KEY, SAMPLE_DATA, 256, SAMPLE_TAGGED) == SAMPLE_2


def test_pycryptodome_matches_samples():
    assert reference_kmac(SAMPLE_KEY, SAMPLE_DATA, 256) == SAMPLE_1
    assert reference_kmac(SAMPLE_KEY, SAMPLE_DATA, 256, SAMPLE_TAGGED) == SAMPLE_2


@pytest.mark.parametrize("seed", range(12))
def test_kmac128_against_pycryptodome(seed):
    rng = random.Random(seed)
    key = rng.randbytes(rng.choice([16, 32, 100, 200]))
    data = rng.randbytes(rng.randrange(0, 500))
    custom = rng.choice([b"", b"node", rng.randbytes(180)])
    length_bits = rng.choice([64, 256, 8 * 200])
    assert kmac.kmac128(key, data, length_bits, custom) == reference_kmac(key, data, length_bits, custom)


# HELD-STATE FORM

def test_prefix_blocks():
    key = bytes(range(32))
    name_block, key_block = kmac.prefix_blocks(key)
    assert name_block[:10] == bytes([0x01, 0xA8, 0x01, 0x20]) + b"KMAC" + bytes([0x01, 0x00])
    assert not any(name_block[10:])
    assert key_block[:5] == bytes([0x01, 0xA8, 0x02, 0x01, 0x00])
    assert key_block[5:37] == key
    assert not any(key_block[37:])


def test_message_block_layout():
    message = bytes([0xFF]) * kmac.MESSAGE_BYTES
    block = kmac.message_block(message)
    assert len(block) == kmac.RATE
    assert block[:73] == message
    assert block[73] == 0x40
    assert block[74] == 0x01
    assert block[75] == 0x04
    assert not any(block[76:167])
    assert block[167] == 0x80


def test_held_state_against_samples():
    held = kmac.held_state(SAMPLE_KEY)
    assert kmac.kmac128_from_held(held, SAMPLE_DATA, 256) == SAMPLE_1

    held = kmac.held_state(SAMPLE_KEY, SAMPLE_TAGGED)
    assert kmac.kmac128_from_held(held, SAMPLE_DATA, 256) == SAMPLE_2


@pytest.mark.parametrize("seed", range(16))
def test_node_digest_against_kmac128(seed):
    rng = random.Random(100 + seed)
    key = rng.choice([bytes(32), bytes([0xFF]) * 32, rng.randbytes(32)])
    message = rng.randbytes(kmac.MESSAGE_BYTES)
    held = kmac.held_state(key)
    digest = kmac.node_digest(held, kmac.message_block(message))

    expected = reference_kmac(key, message, 64)
    assert digest == int.from_bytes(expected, "little")
    assert kmac.digest_to_bytes(digest) == expected
    assert kmac.kmac128(key, message, 64) == expected


def test_node_digest_is_lane_zero():
    key = bytes(range(32))
    message = bytes(range(kmac.MESSAGE_BYTES))
    held = kmac.held_state(key)
    start = held ^ kmac.bytes_to_state(kmac.message_block(message))
    final = kmac.keccak_round_states(start)[-1]
    assert kmac.node_digest(held, kmac.message_block(message)) == kmac.state_to_lanes(final)[0]


def test_key_from_shares():
    rng = random.Random(5)
    key = rng.randbytes(32)
    share0 = rng.getrandbits(256)
    share1 = share0 ^ int.from_bytes(key, "little")
    assert kmac.key_from_shares(share0, share1) == key
    assert kmac.key_from_shares(0x11, 0x10) == bytes([0x01]) + bytes(31)
