#!/usr/bin/env python3
"""Writes the lane bench's beats and expected lines and results for one case."""

import argparse
import os
import random

from cryptography.hazmat.primitives.ciphers.aead import AESGCM

VERDICT_PASS = 0
VERDICT_TAG_ERROR = 1
VERDICT_UNSYNCED = 2


def little(data):
    return int.from_bytes(data, "little")


class Case:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.beats = []
        self.records = []
        self.lines = []
        self.results = []
        self.entry = 0

    def add(self, c_len, key256=False, aad_len=13, sync=True, stream=False,
            bad=None):
        rng = self.rng
        key = rng.randbytes(32)
        iv = rng.randbytes(12)
        aad = rng.randbytes(13)
        plain = rng.randbytes(c_len)
        cipher_key = key if key256 else key[:16]

        if sync:
            payload = bytearray(AESGCM(cipher_key).encrypt(iv, plain, aad[:aad_len] or None))
            written = bytearray(plain)
            if bad == "tag":
                payload[-1 - rng.randrange(16)] ^= 1 << rng.randrange(8)
            elif bad == "text":
                position = rng.randrange(c_len)
                bit = 1 << rng.randrange(8)
                payload[position] ^= bit
                written[position] ^= bit
        else:
            payload = bytearray(rng.randbytes(c_len))
            written = payload
        length = len(payload)

        entry = self.entry
        self.entry = (self.entry + 1) % 64
        address = rng.getrandbits(58) << 6
        steer = rng.getrandbits(8)
        flow = rng.getrandbits(32)

        # Descriptor beats
        beat1 = (little(iv) | little(aad) << 96 | aad_len << 200
                 | length << 208 | flow << 224)
        beat2 = (address | steer << 64 | int(key256) << 72 | int(sync) << 73
                 | int(stream) << 224 | entry << 225)
        fit = not stream
        self.beats.append((0, 1, 0, little(key)))
        self.beats.append((0, 0, 0, beat1))
        self.beats.append((0, 0, 0, beat2))

        # Payload beats; bytes past the payload are filled with noise
        written_bytes = len(written)
        staging_words = written_bytes // 16
        beat_count = (length + 31) // 32
        for index in range(beat_count):
            chunk = payload[32 * index:32 * index + 32]
            chunk = chunk + rng.randbytes(32 - len(chunk))
            credit = int(not fit and index % 2 == 0 and 2 * index < staging_words)
            self.beats.append((credit, 0, int(index == beat_count - 1), little(chunk)))

        staging_lines = (staging_words + 3) // 4
        blocks = (c_len + 15) // 16 + 2 if sync else 0
        self.records.append((staging_lines, int(fit), blocks, 14 if key256 else 10))

        # Expected writes and result
        purged = sync and fit and bad is not None
        line_count = 0 if purged else (written_bytes + 63) // 64
        injected = sync and fit
        for line in range(line_count):
            data = written[64 * line:64 * line + 64]
            strobe = (1 << len(data)) - 1
            self.lines.append((entry, steer if injected else 0, int(injected),
                               (address >> 6) + line, strobe, little(data)))
        if not sync:
            verdict = VERDICT_UNSYNCED
        elif bad is not None:
            verdict = VERDICT_TAG_ERROR
        else:
            verdict = VERDICT_PASS
        self.results.append((entry, verdict, int(stream or not sync),
                             0 if purged else written_bytes, line_count))

    def write(self, directory):
        os.makedirs(directory, exist_ok=True)
        with open(os.path.join(directory, "beats.hex"), "w") as out:
            for credit, first, last, data in self.beats:
                out.write(f"{credit << 258 | first << 257 | last << 256 | data:065x}\n")
        with open(os.path.join(directory, "records.hex"), "w") as out:
            for lines, fit, blocks, rounds in self.records:
                out.write(f"{lines << 48 | fit << 47 | blocks << 16 | rounds:016x}\n")
        with open(os.path.join(directory, "lines.hex"), "w") as out:
            for entry, steer, inject, address, strobe, data in self.lines:
                word = (entry << 643 | steer << 635 | inject << 634
                        | (address & ((1 << 58) - 1)) << 576 | strobe << 512 | data)
                out.write(f"{word:0163x}\n")
        with open(os.path.join(directory, "results.hex"), "w") as out:
            for entry, verdict, streamed, length, lines in self.results:
                out.write(f"{entry << 31 | verdict << 28 | streamed << 27 | length << 11 | lines:010x}\n")
        with open(os.path.join(directory, "counts.hex"), "w") as out:
            blocks = sum(record[2] for record in self.records)
            for value in (len(self.beats), len(self.records), len(self.lines), blocks):
                out.write(f"{value:08x}\n")


def directed(case):
    for c_len, key256 in ((64, False), (100, True), (1, False), (15, True),
                          (16, False), (17, False), (48, True), (63, False),
                          (65, True), (127, False), (128, False), (129, True)):
        case.add(c_len, key256=key256)
    case.add(0, aad_len=0)
    case.add(0, aad_len=5, bad="tag")
    case.add(0, aad_len=13, key256=True)
    case.add(40, aad_len=0)
    case.add(200, bad="tag")
    case.add(300, key256=True, bad="text")
    case.add(1000, stream=True)
    case.add(333, stream=True, bad="tag", key256=True)
    case.add(777, stream=True, bad="text")
    for length in (1, 15, 16, 17, 64, 65, 1040):
        case.add(length, sync=False, stream=length > 64)
    case.add(40000, stream=True)
    case.add(20000, sync=False, stream=True)
    case.add(16385)
    case.add(16384, key256=True)
    case.add(5000, stream=True, aad_len=0)
    case.add(81)


def randomized(case):
    rng = case.rng
    for _ in range(90):
        size = rng.choice((rng.randrange(0, 48), rng.randrange(0, 300), rng.randrange(0, 3000)))
        sync = rng.random() < 0.85
        if not sync and size == 0:
            size = 1
        stream = rng.random() < 0.25
        bad = None
        if sync and rng.random() < 0.15:
            bad = "tag" if size == 0 or rng.random() < 0.5 else "text"
        case.add(size, key256=rng.random() < 0.5, aad_len=rng.randrange(14),
                 sync=sync, stream=stream, bad=bad)


def throughput(case):
    for index in range(6):
        case.add(16384 + index % 2)


def odd(case):
    for _ in range(12):
        case.add(112, key256=True)


def maximum(case):
    for c_len in (16384,) * 9 + (16385,) * 9:
        case.add(c_len)


CASES = {"directed": directed, "random": randomized, "throughput": throughput,
         "odd": odd, "maximum": maximum}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    case = Case(arguments.seed)
    CASES[arguments.case](case)
    case.write(arguments.directory)


if __name__ == "__main__":
    main()
