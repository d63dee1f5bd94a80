#!/usr/bin/env python3
"""Random AES-128 and AES-256 vectors for the AES core testbench."""

import argparse
import random

from cryptography.hazmat.primitives.ciphers import Cipher, algorithms, modes


def encrypt(key, block):
    encryptor = Cipher(algorithms.AES(key), modes.ECB()).encryptor()
    return encryptor.update(block) + encryptor.finalize()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    # Groups in testbench order: mixed stream, AES-128 only, AES-256 only, mixed with gaps
    sizes = ["mixed"] * 1000 + ["128"] * 200 + ["256"] * 200 + ["mixed"] * 600

    with open(args.output, "w") as out:
        for size in sizes:
            key256 = rng.random() < 0.5 if size == "mixed" else size == "256"
            key = rng.randbytes(32)
            block = rng.randbytes(16)
            expected = encrypt(key if key256 else key[:16], block)
            # Byte 0 of every field sits in its least significant bits
            word = int(key256)
            word = (word << 256) | int.from_bytes(key, "little")
            word = (word << 128) | int.from_bytes(block, "little")
            word = (word << 128) | int.from_bytes(expected, "little")
            out.write(f"{word:0129x}\n")


if __name__ == "__main__":
    main()
