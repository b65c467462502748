import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ime_model as m

failures = []
not_run = []


def check(condition, name):
    if condition:
        print("pass  " + name)
    else:
        print("FAIL  " + name)
        failures.append(name)


def h(text):
    return bytes.fromhex(text)


# known answer from the Advanced Encryption Standard (FIPS-197), Appendix C.1
key = h("000102030405060708090a0b0c0d0e0f")
plain = h("00112233445566778899aabbccddeeff")
cipher = h("69c4e0d86a7b0430d8cdb78070b4c55a")
check(m.aes_encrypt(key, plain) == cipher, "FIPS-197 C.1 encrypt")
check(m.aes_decrypt(key, cipher) == plain, "FIPS-197 C.1 decrypt")

# known answers from XTS-AES (IEEE Std 1619-2007), Annex B, 32-byte data units
xts_vectors = [
    ("vector 1", "00" * 16, "00" * 16, 0, "00" * 32,
     "917cf69ebd68b2ec9b9fe9a3eadda692cd43d2f59598ed858c02c2652fbf922e"),
    ("vector 2", "11" * 16, "22" * 16, 0x3333333333, "44" * 32,
     "c454185e6a16936e39334038acef838bfb186fff7480adc4289382ecd6d394f0"),
    ("vector 3", "fffefdfcfbfaf9f8f7f6f5f4f3f2f1f0", "22" * 16, 0x3333333333, "44" * 32,
     "af85336b597afc1a900b2eb21ec949d292df4c047e0b21532186a5971a227a89"),
]
for name, key1, key2, sequence, plain, cipher in xts_vectors:
    result = m.xts_encrypt_unit(h(key1), h(key2), sequence, h(plain))
    check(result == h(cipher), "IEEE 1619 Annex B " + name)

# line functions against the data unit form
rng = random.Random(1619)
for _ in range(8):
    data_key = bytes(rng.randrange(256) for _ in range(16))
    tweak_key = bytes(rng.randrange(256) for _ in range(16))
    chan_id = rng.randrange(8)
    line = rng.randrange(1 << 28)
    data = m.random_line(rng)
    encrypted = m.encrypt_line(data_key, tweak_key, chan_id, line, data)
    same = encrypted == m.xts_encrypt_unit(data_key, tweak_key, (chan_id << 28) | line, data)
    back = m.decrypt_line(data_key, tweak_key, chan_id, line, encrypted) == data
    check(same and back, "line round trip chan %d line %07x" % (chan_id, line))

# cross-check with the cryptography package
try:
    from cryptography.hazmat.primitives.ciphers import Cipher, algorithms, modes
except ImportError:
    Cipher = None
if Cipher is None:
    print("SKIPPED  cross-check with the cryptography package (not installed), counted as not run")
    not_run.append("cryptography cross-check")
else:
    agree = True
    for _ in range(64):
        data_key = bytes(rng.randrange(256) for _ in range(16))
        tweak_key = bytes(rng.randrange(256) for _ in range(16))
        if data_key == tweak_key:
            continue
        chan_id = rng.randrange(8)
        line = rng.randrange(1 << 28)
        data = m.random_line(rng)
        sequence = ((chan_id << 28) | line).to_bytes(16, "little")
        encryptor = Cipher(algorithms.AES(data_key + tweak_key), modes.XTS(sequence)).encryptor()
        expected = encryptor.update(data) + encryptor.finalize()
        encrypted = m.encrypt_line(data_key, tweak_key, chan_id, line, data)
        agree = agree and encrypted == expected
        agree = agree and m.decrypt_line(data_key, tweak_key, chan_id, line, expected) == data
    check(agree, "64 random lines against the cryptography package XTS")

# hsiao code columns
check(len(set(m.DATA_COLUMNS)) == 64, "data columns distinct")
check(all(bin(c).count("1") in (3, 5) for c in m.DATA_COLUMNS), "data columns odd weight")

# every single error corrected, every double error detected
words = [0, (1 << 64) - 1] + [rng.getrandbits(64) for _ in range(6)]
single_ok = True
double_ok = True
for word in words:
    check_byte = m.ecc_encode(word)
    code = word | (check_byte << 64)
    if m.ecc_decode(word, check_byte) != (word, 0, "ok"):
        single_ok = False
    for first in range(72):
        flipped = code ^ (1 << first)
        data, _, status = m.ecc_decode(flipped & ((1 << 64) - 1), flipped >> 64)
        if status != "corrected" or data != word:
            single_ok = False
        for second in range(first + 1, 72):
            twice = flipped ^ (1 << second)
            _, _, status = m.ecc_decode(twice & ((1 << 64) - 1), twice >> 64)
            if status != "uncorrectable":
                double_ok = False
check(single_ok, "all 72 single-bit errors corrected")
check(double_ok, "all 2556 double-bit errors detected")

poison_ok = True
for word in words:
    _, syndrome, status = m.ecc_decode(word, m.ecc_encode(word) ^ m.POISON)
    poison_ok = poison_ok and status == "uncorrectable" and syndrome == 0x03
check(poison_ok, "poisoned check byte uncorrectable")

line_data = m.random_line(rng)
check_bytes = m.line_check_bytes(line_data)
beat = int.from_bytes(line_data[16:32], "little")
check(m.beat_check(beat) == check_bytes[2] | (check_bytes[3] << 8), "beat check field matches line check bytes")

print("%d failed, %d not run" % (len(failures), len(not_run)))
sys.exit(1 if failures or not_run else 0)
