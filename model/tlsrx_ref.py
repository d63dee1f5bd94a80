"""Reference model of the TLS receive engine, as seen at the ports of tlsrx_top."""

from dataclasses import dataclass, field

# AES forward cipher

def _xtime(value):
    value <<= 1
    if value & 0x100:
        value ^= 0x11B
    return value


def _gf_multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a = _xtime(a)
        b >>= 1
    return product


def _make_sbox():
    inverse = [0] * 256
    for a in range(1, 256):
        for b in range(1, 256):
            if _gf_multiply(a, b) == 1:
                inverse[a] = b
                break
    sbox = []
    for a in range(256):
        x = inverse[a]
        s = x
        for shift in range(1, 5):
            s ^= ((x << shift) | (x >> (8 - shift))) & 0xFF
        sbox.append(s ^ 0x63)
    return sbox


SBOX = _make_sbox()


def expand_key(key):
    """Round keys of AES-128 or AES-256 as a list of 16-byte lists."""
    nk = len(key) // 4
    if nk not in (4, 8):
        raise ValueError("key must be 16 or 32 bytes")
    rounds = nk + 6
    words = [list(key[4 * i:4 * i + 4]) for i in range(nk)]
    rcon = 1
    for i in range(nk, 4 * (rounds + 1)):
        temp = list(words[i - 1])
        if i % nk == 0:
            temp = temp[1:] + temp[:1]
            temp = [SBOX[b] for b in temp]
            temp[0] ^= rcon
            rcon = _xtime(rcon)
        elif nk > 6 and i % nk == 4:
            temp = [SBOX[b] for b in temp]
        words.append([a ^ b for a, b in zip(words[i - nk], temp)])
    return [sum(words[4 * r:4 * r + 4], []) for r in range(rounds + 1)]


def aes_encrypt(key, block):
    round_keys = expand_key(key)
    state = [a ^ b for a, b in zip(block, round_keys[0])]
    rounds = len(round_keys) - 1
    for r in range(1, rounds + 1):
        state = [SBOX[b] for b in state]
        state = [state[(i + 4 * (i % 4)) % 16] for i in range(16)]
        if r != rounds:
            mixed = []
            for c in range(4):
                a = state[4 * c:4 * c + 4]
                for row in range(4):
                    mixed.append(
                        _xtime(a[row]) ^ _xtime(a[(row + 1) % 4]) ^ a[(row + 1) % 4]
                        ^ a[(row + 2) % 4] ^ a[(row + 3) % 4])
            state = mixed
        state = [a ^ b for a, b in zip(state, round_keys[r])]
    return bytes(state)


# GCM, NIST SP 800-38D

_R = 0xE1 << 120


def gf128_multiply(x, y):
    """Product in GF(2^128) with the GCM bit order, on 128-bit integers."""
    z = 0
    v = y
    for i in range(127, -1, -1):
        if (x >> i) & 1:
            z ^= v
        v = (v >> 1) ^ _R if v & 1 else v >> 1
    return z


def _pad16(data):
    return data + bytes(-len(data) % 16)


def ghash(h, aad, ciphertext):
    hash_key = int.from_bytes(h, "big")
    blocks = _pad16(aad) + _pad16(ciphertext)
    blocks += (8 * len(aad)).to_bytes(8, "big") + (8 * len(ciphertext)).to_bytes(8, "big")
    y = 0
    for i in range(0, len(blocks), 16):
        y = gf128_multiply(y ^ int.from_bytes(blocks[i:i + 16], "big"), hash_key)
    return y.to_bytes(16, "big")


def _counter_block(iv, counter):
    return iv + (counter & 0xFFFFFFFF).to_bytes(4, "big")


def gcm_keystream(key, iv, length):
    stream = bytearray()
    counter = 2
    while len(stream) < length:
        stream += aes_encrypt(key, _counter_block(iv, counter))
        counter += 1
    return bytes(stream[:length])


def gcm_tag(key, iv, aad, ciphertext):
    h = aes_encrypt(key, bytes(16))
    s = ghash(h, aad, ciphertext)
    e_j0 = aes_encrypt(key, _counter_block(iv, 1))
    return bytes(a ^ b for a, b in zip(s, e_j0))


def gcm_encrypt(key, iv, plaintext, aad):
    """Ciphertext followed by the 16-byte tag, as AESGCM.encrypt gives it."""
    ciphertext = bytes(a ^ b for a, b in zip(plaintext, gcm_keystream(key, iv, len(plaintext))))
    return ciphertext + gcm_tag(key, iv, aad, ciphertext)


def gcm_decrypt(key, iv, payload, aad):
    """Plaintext and whether the tag verified."""
    ciphertext = payload[:-16]
    tag_good = gcm_tag(key, iv, aad, ciphertext) == payload[-16:]
    plaintext = bytes(a ^ b for a, b in zip(ciphertext, gcm_keystream(key, iv, len(ciphertext))))
    return plaintext, tag_good


# Record and completion encodings

VERDICT_PASS = 0
VERDICT_TAG_ERROR = 1
VERDICT_UNSYNCED = 2
VERDICT_WRITE_ERROR = 3
VERDICT_BAD_DESCRIPTOR = 4

AWCACHE_INJECT = 0b1111
AWCACHE_NO_ALLOCATE = 0b0111

BEAT_BYTES = 32
LINE_BYTES = 64
STAGING_LINES = 512
AAD_LIMIT = 13


@dataclass
class Record:
    key: bytes
    iv: bytes
    aad: bytes
    payload: bytes
    address: int
    flow: int = 0
    steer: int = 0
    sync: bool = True
    aad_length: int = None

    def __post_init__(self):
        if self.aad_length is None:
            self.aad_length = len(self.aad)

    @property
    def key_size(self):
        return 1 if len(self.key) == 32 else 0


@dataclass
class Write:
    address: int
    data: bytes
    strobe: int
    awcache: int
    awuser: int


@dataclass
class Outcome:
    verdict: int
    bytes_written: int
    streamed: bool
    lane: int
    writes: list = field(default_factory=list)
    dispatched: bool = True


def descriptor_beats(record, stream=False, entry=0):
    """The three descriptor beats as 256-bit integers, with the dispatcher's stream bit and entry."""
    key = record.key + bytes(32 - len(record.key))
    beat0 = int.from_bytes(key, "little")
    aad = record.aad + bytes(13 - len(record.aad))
    beat1 = int.from_bytes(record.iv, "little")
    beat1 |= int.from_bytes(aad, "little") << 96
    beat1 |= (record.aad_length & 0xF) << 200
    beat1 |= (len(record.payload) & 0xFFFF) << 208
    beat1 |= (record.flow & 0xFFFFFFFF) << 224
    beat2 = record.address & ((1 << 64) - 1)
    beat2 |= (record.steer & 0xFF) << 64
    beat2 |= record.key_size << 72
    beat2 |= int(record.sync) << 73
    beat2 |= int(stream) << 224
    beat2 |= (entry & 0x3F) << 225
    return [beat0, beat1, beat2]


def stream_beats(record):
    """Receive stream beats of one record as (data, keep, last) tuples."""
    beats = [(beat, (1 << 32) - 1, False) for beat in descriptor_beats(record)]
    payload = record.payload
    for offset in range(0, len(payload), BEAT_BYTES):
        chunk = payload[offset:offset + BEAT_BYTES]
        beats.append((int.from_bytes(chunk, "little"), (1 << len(chunk)) - 1, False))
    data, keep, _ = beats[-1]
    beats[-1] = (data, keep, True)
    return beats


def bad_descriptor(record):
    return record.aad_length > AAD_LIMIT or record.address % LINE_BYTES != 0


def written_bytes(record):
    """Bytes that a dispatched record writes to the host when it writes at all."""
    length = len(record.payload)
    return length - 16 if record.sync else length


def staging_lines(record):
    return -(-(written_bytes(record) // 16) // 4)


def write_count(record):
    return -(-written_bytes(record) // LINE_BYTES)


def host_lines(record, data, awcache, awuser):
    writes = []
    for offset in range(0, len(data), LINE_BYTES):
        chunk = data[offset:offset + LINE_BYTES]
        strobe = (1 << len(chunk)) - 1
        writes.append(Write(record.address + offset, chunk + bytes(LINE_BYTES - len(chunk)),
                            strobe, awcache, awuser))
    return writes


def record_outcome(record, streamed=None, inject=True, error_lines=(), lane=0):
    """Verdict, completion fields and writes of one record.

    Whether a fitting record streams depends on the free staging at its dispatch, so the caller
    says so in streamed. By default only records of more than 512 lines stream. The indices in
    error_lines are the writes answered other than OKAY.
    """
    length = len(record.payload)
    if bad_descriptor(record):
        return Outcome(VERDICT_BAD_DESCRIPTOR, 0, False, 0, dispatched=False)
    if record.sync and length < 16:
        return Outcome(VERDICT_TAG_ERROR, 0, False, 0, dispatched=False)
    if not record.sync and length == 0:
        return Outcome(VERDICT_UNSYNCED, 0, False, 0, dispatched=False)

    aad = record.aad[:record.aad_length]
    if streamed is None:
        streamed = staging_lines(record) > STAGING_LINES
    if record.sync:
        data, tag_good = gcm_decrypt(record.key, record.iv, record.payload, aad)
        verdict = VERDICT_PASS if tag_good else VERDICT_TAG_ERROR
        staged = not streamed
        if staged and not tag_good:
            data = b""
    else:
        data = record.payload
        verdict = VERDICT_UNSYNCED
        staged = False

    if staged and inject:
        awcache, awuser = AWCACHE_INJECT, 0x100 | record.steer
    else:
        awcache, awuser = AWCACHE_NO_ALLOCATE, 0
    writes = host_lines(record, data, awcache, awuser)
    if any(index < len(writes) for index in error_lines):
        verdict = VERDICT_WRITE_ERROR
    # The streamed bit gives the path, whatever CONTROL.inject says
    streamed_bit = bool(writes) and not staged
    return Outcome(verdict, len(data), streamed_bit, lane, writes)


def completion_word(record, outcome, sequence):
    word = record.flow & 0xFFFFFFFF
    word |= (outcome.bytes_written & 0xFFFF) << 32
    word |= (outcome.verdict & 0x7) << 48
    word |= int(outcome.streamed) << 51
    word |= (outcome.lane & 0x7) << 52
    word |= (sequence & 0xFF) << 56
    return word


def unpack_completion(word):
    return {
        "flow": word & 0xFFFFFFFF,
        "bytes_written": (word >> 32) & 0xFFFF,
        "verdict": (word >> 48) & 0x7,
        "streamed": (word >> 51) & 1,
        "lane": (word >> 52) & 0x7,
        "reserved": (word >> 55) & 1,
        "sequence": (word >> 56) & 0xFF,
    }


class Engine:
    """Records in arrival order, their writes and completions, and the counters."""

    def __init__(self, inject=True):
        self.inject = inject
        self.sequence = 0
        self.completions = []
        self.writes = []
        self.counters = dict.fromkeys(
            ["RECORDS", "TAG_ERRORS", "UNSYNCED", "WRITE_ERRORS", "BAD_DESCRIPTORS", "STREAMED"], 0)

    def receive(self, record, streamed=None, error_lines=(), lane=0):
        outcome = record_outcome(record, streamed, self.inject, error_lines, lane)
        self.writes.extend(outcome.writes)
        self.completions.append(completion_word(record, outcome, self.sequence))
        self.sequence += 1
        self.counters["RECORDS"] += 1
        self.counters["TAG_ERRORS"] += outcome.verdict == VERDICT_TAG_ERROR
        self.counters["UNSYNCED"] += outcome.verdict == VERDICT_UNSYNCED
        self.counters["WRITE_ERRORS"] += outcome.verdict == VERDICT_WRITE_ERROR
        self.counters["BAD_DESCRIPTORS"] += outcome.verdict == VERDICT_BAD_DESCRIPTOR
        self.counters["STREAMED"] += outcome.streamed
        return outcome

    def memory(self):
        """Host memory after every write, byte by byte."""
        image = {}
        for write in self.writes:
            for i in range(LINE_BYTES):
                if write.strobe >> i & 1:
                    image[write.address + i] = write.data[i]
        return image


def make_record(rng, payload_length, key_bytes=16, aad_length=None, sync=True,
                tag_good=True, address=None):
    """A random record whose payload is a GCM encryption of random plaintext."""
    key = rng.randbytes(key_bytes)
    iv = rng.randbytes(12)
    if aad_length is None:
        aad_length = rng.randint(0, AAD_LIMIT)
    aad = rng.randbytes(aad_length)
    if address is None:
        address = rng.getrandbits(58) << 6
    if sync and payload_length >= 16:
        payload = bytearray(gcm_encrypt(key, iv, rng.randbytes(payload_length - 16), aad))
        if not tag_good:
            payload[rng.randrange(payload_length)] ^= 1 << rng.randrange(8)
        payload = bytes(payload)
    else:
        payload = rng.randbytes(payload_length)
    return Record(key, iv, aad, payload, address, rng.getrandbits(32), rng.getrandbits(8), sync)
