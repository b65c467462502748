"""Reference model of the channel datapath."""

import random

# aes tables

def _xtime(value):
    value <<= 1
    if value & 0x100:
        value ^= 0x11B
    return value


def gf_mul(a, b):
    result = 0
    while b:
        if b & 1:
            result ^= a
        a = _xtime(a)
        b >>= 1
    return result


def _build_sbox():
    inverse = [0] * 256
    for a in range(1, 256):
        for b in range(1, 256):
            if gf_mul(a, b) == 1:
                inverse[a] = b
                break
    sbox = []
    for a in range(256):
        b = inverse[a]
        value = 0x63
        for shift in range(5):
            value ^= ((b << shift) | (b >> (8 - shift))) & 0xFF
        sbox.append(value)
    inv_sbox = [0] * 256
    for a, s in enumerate(sbox):
        inv_sbox[s] = a
    return sbox, inv_sbox


SBOX, INV_SBOX = _build_sbox()
RCON = [0x01, 0x02, 0x04, 0x08, 0x10, 0x20, 0x40, 0x80, 0x1B, 0x36]


def expand_key(key):
    """Round keys 0..10 of a 16-byte key, each as a list of 16 bytes."""
    words = [list(key[4 * i:4 * i + 4]) for i in range(4)]
    for i in range(4, 44):
        temp = list(words[i - 1])
        if i % 4 == 0:
            temp = temp[1:] + temp[:1]
            temp = [SBOX[b] for b in temp]
            temp[0] ^= RCON[i // 4 - 1]
        words.append([x ^ y for x, y in zip(words[i - 4], temp)])
    return [sum(words[4 * r:4 * r + 4], []) for r in range(11)]


def _shift_rows(state):
    return [state[(r + 4 * ((c + r) % 4))] for c in range(4) for r in range(4)]


def _inv_shift_rows(state):
    return [state[(r + 4 * ((c - r) % 4))] for c in range(4) for r in range(4)]


def _mix_column(column, matrix):
    return [gf_mul(matrix[0], column[r]) ^ gf_mul(matrix[1], column[(r + 1) % 4])
            ^ gf_mul(matrix[2], column[(r + 2) % 4]) ^ gf_mul(matrix[3], column[(r + 3) % 4])
            for r in range(4)]


def _mix_columns(state, matrix):
    result = []
    for c in range(4):
        result += _mix_column(state[4 * c:4 * c + 4], matrix)
    return result


def _add(state, key):
    return [a ^ b for a, b in zip(state, key)]


def aes_encrypt(key, block):
    keys = expand_key(key)
    state = _add(list(block), keys[0])
    for rnd in range(1, 11):
        state = [SBOX[b] for b in state]
        state = _shift_rows(state)
        if rnd != 10:
            state = _mix_columns(state, (2, 3, 1, 1))
        state = _add(state, keys[rnd])
    return bytes(state)


def aes_decrypt(key, block):
    keys = expand_key(key)
    state = _add(list(block), keys[10])
    for rnd in range(9, -1, -1):
        state = _inv_shift_rows(state)
        state = [INV_SBOX[b] for b in state]
        state = _add(state, keys[rnd])
        if rnd != 0:
            state = _mix_columns(state, (14, 11, 13, 9))
    return bytes(state)


# xts

def tweak_block(chan_id, line):
    value = ((chan_id & 0x7) << 28) | (line & 0xFFFFFFF)
    return value.to_bytes(16, "little")


def mul_alpha(tweak):
    value = int.from_bytes(tweak, "little")
    carry = value >> 127
    value = (value << 1) & ((1 << 128) - 1)
    if carry:
        value ^= 0x87
    return value.to_bytes(16, "little")


def line_tweaks(tweak_key, chan_id, line):
    tweaks = [aes_encrypt(tweak_key, tweak_block(chan_id, line))]
    for _ in range(3):
        tweaks.append(mul_alpha(tweaks[-1]))
    return tweaks


def _xor(a, b):
    return bytes(x ^ y for x, y in zip(a, b))


def encrypt_line(data_key, tweak_key, chan_id, line, plaintext):
    """Encrypt a 64-byte line (four 16-byte beats, beat j = bytes 16j..16j+15)."""
    tweaks = line_tweaks(tweak_key, chan_id, line)
    result = b""
    for beat in range(4):
        block = plaintext[16 * beat:16 * beat + 16]
        result += _xor(aes_encrypt(data_key, _xor(block, tweaks[beat])), tweaks[beat])
    return result


def decrypt_line(data_key, tweak_key, chan_id, line, ciphertext):
    tweaks = line_tweaks(tweak_key, chan_id, line)
    result = b""
    for beat in range(4):
        block = ciphertext[16 * beat:16 * beat + 16]
        result += _xor(aes_decrypt(data_key, _xor(block, tweaks[beat])), tweaks[beat])
    return result


def xts_encrypt_unit(data_key, tweak_key, sequence, data):
    """IEEE 1619 XTS-AES-128 over a whole data unit (multiple of 16 bytes)."""
    tweak = aes_encrypt(tweak_key, sequence.to_bytes(16, "little"))
    result = b""
    for start in range(0, len(data), 16):
        block = data[start:start + 16]
        result += _xor(aes_encrypt(data_key, _xor(block, tweak)), tweak)
        tweak = mul_alpha(tweak)
    return result


def block_to_int(block):
    return int.from_bytes(block, "little")


def int_to_block(value):
    return value.to_bytes(16, "little")


# hsiao (72,64)

def _columns():
    weight_three = [v for v in range(256) if bin(v).count("1") == 3]
    weight_five = [v for v in range(256) if bin(v).count("1") == 5]
    return weight_three + weight_five[:8]


DATA_COLUMNS = _columns()
POISON = 0x03


def ecc_encode(word):
    check = 0
    for bit in range(64):
        if (word >> bit) & 1:
            check ^= DATA_COLUMNS[bit]
    return check


def ecc_decode(word, check):
    """Return (data, syndrome, status) with status 'ok', 'corrected' or 'uncorrectable'."""
    syndrome = ecc_encode(word) ^ check
    if syndrome == 0:
        return word, syndrome, "ok"
    if syndrome in DATA_COLUMNS:
        return word ^ (1 << DATA_COLUMNS.index(syndrome)), syndrome, "corrected"
    if bin(syndrome).count("1") == 1:
        return word, syndrome, "corrected"
    return word, syndrome, "uncorrectable"


def line_check_bytes(line_data):
    """Check bytes of a 64-byte line, one per 64-bit word in address order."""
    return bytes(ecc_encode(int.from_bytes(line_data[8 * w:8 * w + 8], "little")) for w in range(8))


def beat_check(beat):
    """16-bit check field of a 128-bit beat given as an integer."""
    low = ecc_encode(beat & ((1 << 64) - 1))
    high = ecc_encode(beat >> 64)
    return (high << 8) | low


def random_line(rng=random):
    return bytes(rng.randrange(256) for _ in range(64))
