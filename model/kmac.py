MASK64 = (1 << 64) - 1
RATE = 168
STATE_BYTES = 200
ROUNDS = 24
MESSAGE_BYTES = 73
DIGEST_BITS = 64
KEY_BYTES = 32


# ROUND CONSTANTS AND ROTATION OFFSETS

def _rc_bit(step):
    register = 1
    for _ in range(step % 255):
        register <<= 1
        if register & 0x100:
            register ^= 0x171
    return register & 1


def _round_constant(index):
    value = 0
    for j in range(7):
        value |= _rc_bit(j + 7 * index) << ((1 << j) - 1)
    return value


def _rho_offsets():
    offsets = [0] * 25
    x, y = 1, 0
    for t in range(24):
        offsets[x + 5 * y] = ((t + 1) * (t + 2) // 2) % 64
        x, y = y, (2 * x + 3 * y) % 5
    return offsets


ROUND_CONSTANTS = tuple(_round_constant(i) for i in range(ROUNDS))
RHO_OFFSETS = tuple(_rho_offsets())
PI_TARGET = tuple(y + 5 * ((2 * x + 3 * y) % 5) for y in range(5) for x in range(5))


# PERMUTATION

def _rotl(value, amount):
    if amount == 0:
        return value
    return ((value << amount) | (value >> (64 - amount))) & MASK64


def _round(lanes, index):
    parity = [lanes[x] ^ lanes[x + 5] ^ lanes[x + 10] ^ lanes[x + 15] ^ lanes[x + 20] for x in range(5)]
    effect = [parity[(x - 1) % 5] ^ _rotl(parity[(x + 1) % 5], 1) for x in range(5)]

    moved = [0] * 25
    for i in range(25):
        moved[PI_TARGET[i]] = _rotl(lanes[i] ^ effect[i % 5], RHO_OFFSETS[i])

    result = [0] * 25
    for row in range(0, 25, 5):
        for x in range(5):
            result[row + x] = moved[row + x] ^ (~moved[row + (x + 1) % 5] & moved[row + (x + 2) % 5])
    result[0] ^= ROUND_CONSTANTS[index]
    return result


def state_to_lanes(state):
    """Split a 1600-bit state integer into 25 lanes, lane x + 5y at bits 64(x + 5y) + 63 down to 64(x + 5y)."""
    return [(state >> (64 * i)) & MASK64 for i in range(25)]


def lanes_to_state(lanes):
    state = 0
    for i, lane in enumerate(lanes):
        state |= (lane & MASK64) << (64 * i)
    return state


def state_to_bytes(state):
    """Byte i of the Keccak state is bits 8i + 7 down to 8i of the state integer."""
    return state.to_bytes(STATE_BYTES, "little")


def bytes_to_state(data):
    if len(data) > STATE_BYTES:
        raise ValueError("more than 200 bytes for a Keccak state")
    return int.from_bytes(data, "little")


def keccak_round_states(state):
    """States after each round of Keccak-f[1600], as integers in the Keccak bit order."""
    lanes = state_to_lanes(state)
    states = []
    for index in range(ROUNDS):
        lanes = _round(lanes, index)
        states.append(lanes_to_state(lanes))
    return states


def keccak_f(state):
    lanes = state_to_lanes(state)
    for index in range(ROUNDS):
        lanes = _round(lanes, index)
    return lanes_to_state(lanes)


# ENCODINGS

def left_encode(value):
    length = max(1, (value.bit_length() + 7) // 8)
    if length > 255:
        raise ValueError("value too large for left_encode")
    return bytes([length]) + value.to_bytes(length, "big")


def right_encode(value):
    length = max(1, (value.bit_length() + 7) // 8)
    if length > 255:
        raise ValueError("value too large for right_encode")
    return value.to_bytes(length, "big") + bytes([length])


def encode_string(data):
    return left_encode(8 * len(data)) + bytes(data)


def bytepad(data, width):
    padded = left_encode(width) + bytes(data)
    return padded + bytes(-len(padded) % width)


# SPONGE

def _absorb(state, data, suffix):
    # suffix holds the domain bits and the first bit of pad10*1
    padded = bytearray(data)
    padded.append(suffix)
    padded.extend(bytes(-len(padded) % RATE))
    padded[-1] |= 0x80
    for offset in range(0, len(padded), RATE):
        state = keccak_f(state ^ int.from_bytes(padded[offset:offset + RATE], "little"))
    return state


def _squeeze(state, length):
    output = bytearray(state_to_bytes(state)[:RATE])
    while len(output) < length:
        state = keccak_f(state)
        output.extend(state_to_bytes(state)[:RATE])
    return bytes(output[:length])


def _whole_bytes(length_bits):
    if length_bits % 8:
        raise ValueError("output length must be a whole number of bytes")
    return length_bits // 8


def shake128(data, length_bits):
    return _squeeze(_absorb(0, data, 0x1F), _whole_bytes(length_bits))


def cshake128(data, length_bits, name=b"", custom=b""):
    if not name and not custom:
        return shake128(data, length_bits)
    prefix = bytepad(encode_string(name) + encode_string(custom), RATE)
    return _squeeze(_absorb(0, prefix + bytes(data), 0x04), _whole_bytes(length_bits))


def kmac128(key, data, length_bits, custom=b""):
    extended = bytepad(encode_string(key), RATE) + bytes(data) + right_encode(length_bits)
    return cshake128(extended, length_bits, b"KMAC", custom)


# HELD-STATE FORM

def key_from_shares(share0, share1):
    """The engine key is share0 XOR share1, each a 256-bit integer whose bits 7:0 are key byte 0."""
    return ((share0 ^ share1) & ((1 << 256) - 1)).to_bytes(KEY_BYTES, "little")


def prefix_blocks(key, custom=b""):
    name_block = bytepad(encode_string(b"KMAC") + encode_string(custom), RATE)
    key_block = bytepad(encode_string(key), RATE)
    if len(name_block) != RATE or len(key_block) != RATE:
        raise ValueError("prefix does not fit one block")
    return name_block, key_block


def held_state(key, custom=b""):
    """State after absorbing the two key-dependent prefix blocks, as a 1600-bit integer."""
    name_block, key_block = prefix_blocks(key, custom)
    state = keccak_f(bytes_to_state(name_block))
    return keccak_f(state ^ bytes_to_state(key_block))


def kmac128_from_held(held, data, length_bits):
    tail = bytes(data) + right_encode(length_bits)
    return _squeeze(_absorb(held, tail, 0x04), _whole_bytes(length_bits))


def message_block(message):
    """The one 168-byte block of a 73-byte node message, with right_encode(64) and the cSHAKE padding."""
    if len(message) != MESSAGE_BYTES:
        raise ValueError("node message must be 73 bytes")
    block = bytearray(RATE)
    block[:MESSAGE_BYTES] = message
    block[73:75] = right_encode(DIGEST_BITS)
    block[75] = 0x04
    block[RATE - 1] |= 0x80
    return bytes(block)


def node_digest(held, block):
    """KMAC128 digest of one node from the held state and its message block.

    The digest is the first 8 output bytes read little-endian, so output byte 0 is digest bits 7:0.
    It equals lane 0 of the state after the permutation.
    """
    if len(block) != RATE:
        raise ValueError("message block must be 168 bytes")
    return keccak_f(held ^ bytes_to_state(block)) & MASK64


def digest_to_bytes(digest):
    return digest.to_bytes(DIGEST_BITS // 8, "little")
