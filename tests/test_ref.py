"""Reference model against the cryptography package and the published GCM test cases."""

import pathlib
import random
import sys

import pytest
from cryptography.hazmat.primitives.ciphers.aead import AESGCM

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import tlsrx_ref as ref  # noqa: E402

FIXTURE = ROOT / "tests" / "fixtures" / "gcm_test_cases.txt"


def load_cases():
    cases = []
    for paragraph in FIXTURE.read_text().split("\n\n"):
        lines = [line for line in paragraph.splitlines() if line and not line.startswith("#")]
        if not lines:
            continue
        case = {"name": lines[0]}
        for line in lines[1:]:
            name, _, value = line.partition(" ")
            case[name] = bytes.fromhex(value.strip())
        cases.append(case)
    return cases


CASES = load_cases()


def test_fixture_has_every_case():
    assert [case["name"] for case in CASES] == [
        "case 2", "case 3", "case 4", "case 14", "case 15", "case 16"]


@pytest.mark.parametrize("case", CASES, ids=[case["name"] for case in CASES])
def test_published_case(case):
    assert ref.aes_encrypt(case["K"], bytes(16)) == case["H"]
    sealed = ref.gcm_encrypt(case["K"], case["IV"], case["P"], case["A"])
    assert sealed == case["C"] + case["T"]
    plaintext, tag_good = ref.gcm_decrypt(case["K"], case["IV"], sealed, case["A"])
    assert tag_good
    assert plaintext == case["P"]


@pytest.mark.parametrize("case", CASES, ids=[case["name"] for case in CASES])
def test_published_case_with_cryptography(case):
    sealed = AESGCM(case["K"]).encrypt(case["IV"], case["P"], case["A"] or None)
    assert sealed == case["C"] + case["T"]


def test_fips197_example():
    # FIPS 197, appendix C.1 and C.3
    plaintext = bytes.fromhex("00112233445566778899aabbccddeeff")
    assert ref.aes_encrypt(bytes(range(16)), plaintext).hex() == "69c4e0d86a7b0430d8cdb78070b4c55a"
    assert ref.aes_encrypt(bytes(range(32)), plaintext).hex() == "8ea2b7ca516745bfeafc49904b496089"


@pytest.mark.parametrize("seed", range(40))
def test_random_records_against_cryptography(seed):
    rng = random.Random(seed)
    key = rng.randbytes(rng.choice([16, 32]))
    iv = rng.randbytes(12)
    aad = rng.randbytes(rng.randint(0, 13))
    plaintext = rng.randbytes(rng.choice([0, 1, 15, 16, 17, 63, 64, 65, rng.randint(0, 3000)]))
    expected = AESGCM(key).encrypt(iv, plaintext, aad or None)
    assert ref.gcm_encrypt(key, iv, plaintext, aad) == expected

    damaged = bytearray(expected)
    damaged[rng.randrange(len(damaged))] ^= 1 << rng.randrange(8)
    assert ref.gcm_decrypt(key, iv, expected, aad) == (plaintext, True)
    assert ref.gcm_decrypt(key, iv, bytes(damaged), aad)[1] is False


def test_stream_framing():
    rng = random.Random(7)
    for length in [0, 1, 16, 31, 32, 33, 64, 100, 16400]:
        record = ref.make_record(rng, length, sync=length >= 16)
        beats = ref.stream_beats(record)
        assert len(beats) == 3 + -(-length // 32)
        assert [last for _, _, last in beats].count(True) == 1
        assert beats[-1][2]
        for data, keep, last in beats[:-1]:
            assert keep == (1 << 32) - 1
        tail = length % 32
        if length:
            assert beats[-1][1] == (1 << (tail or 32)) - 1
        payload = b"".join(
            data.to_bytes(32, "little")[:bin(keep).count("1")] for data, keep, _ in beats[3:])
        assert payload == record.payload


def test_descriptor_fields():
    record = ref.Record(key=bytes(range(32)), iv=bytes(range(100, 112)), aad=bytes(range(200, 213)),
                        payload=bytes(40), address=0xFEDCBA9876543200, flow=0x12345678,
                        steer=0xA5, sync=True)
    beat0, beat1, beat2 = ref.descriptor_beats(record, stream=True, entry=45)
    assert beat0 & 0xFF == 0 and beat0 >> 248 == 31
    assert beat1 & 0xFF == 100 and (beat1 >> 88) & 0xFF == 111
    assert (beat1 >> 96) & 0xFF == 200 and (beat1 >> 192) & 0xFF == 212
    assert (beat1 >> 200) & 0xF == 13
    assert (beat1 >> 208) & 0xFFFF == 40
    assert beat1 >> 224 == 0x12345678
    assert beat2 & ((1 << 64) - 1) == 0xFEDCBA9876543200
    assert (beat2 >> 64) & 0xFF == 0xA5
    assert (beat2 >> 72) & 3 == 0b11
    assert (beat2 >> 224) & 1 == 1 and (beat2 >> 225) & 0x3F == 45


def test_line_counts():
    rng = random.Random(3)
    # 16,385 bytes of ciphertext take 256 lines of staging and 257 writes
    record = ref.make_record(rng, 16385 + 16)
    assert ref.staging_lines(record) == 256
    assert ref.write_count(record) == 257
    # an unsynced record writes its tag too
    record = ref.make_record(rng, 1040, sync=False)
    assert ref.written_bytes(record) == 1040
    assert ref.write_count(record) == 17


def test_verdicts_and_writes():
    rng = random.Random(11)
    engine = ref.Engine()

    good = ref.make_record(rng, 200, key_bytes=32, aad_length=13)
    outcome = engine.receive(good, lane=3)
    plaintext, _ = ref.gcm_decrypt(good.key, good.iv, good.payload, good.aad)
    assert outcome.verdict == ref.VERDICT_PASS
    assert [w.address for w in outcome.writes] == [good.address + 64 * i for i in range(3)]
    assert outcome.writes[-1].strobe == (1 << (184 - 128)) - 1
    assert all(w.awcache == 0b1111 and w.awuser == 0x100 | good.steer for w in outcome.writes)
    assert b"".join(w.data for w in outcome.writes)[:184] == plaintext

    bad = ref.make_record(rng, 200, tag_good=False)
    outcome = engine.receive(bad)
    assert outcome.verdict == ref.VERDICT_TAG_ERROR and outcome.writes == []
    assert outcome.bytes_written == 0

    streamed_bad = ref.make_record(rng, 200, tag_good=False)
    outcome = engine.receive(streamed_bad, streamed=True)
    assert outcome.verdict == ref.VERDICT_TAG_ERROR and len(outcome.writes) == 3
    assert outcome.streamed and all(w.awcache == 0b0111 and w.awuser == 0 for w in outcome.writes)

    unsynced = ref.make_record(rng, 1040, sync=False)
    outcome = engine.receive(unsynced)
    assert outcome.verdict == ref.VERDICT_UNSYNCED and outcome.bytes_written == 1040
    assert b"".join(w.data for w in outcome.writes)[:1040] == unsynced.payload

    error = ref.make_record(rng, 16 + 256)
    assert engine.receive(error, error_lines=[3]).verdict == ref.VERDICT_WRITE_ERROR

    tag_only = ref.make_record(rng, 16)
    outcome = engine.receive(tag_only)
    assert outcome.verdict == ref.VERDICT_PASS and outcome.writes == [] and not outcome.streamed

    misaligned = ref.make_record(rng, 100, address=0x1000 + 32)
    assert engine.receive(misaligned).verdict == ref.VERDICT_BAD_DESCRIPTOR
    long_aad = ref.make_record(rng, 100)
    long_aad.aad_length = 14
    assert engine.receive(long_aad).verdict == ref.VERDICT_BAD_DESCRIPTOR
    short = ref.make_record(rng, 15)
    outcome = engine.receive(short)
    assert outcome.verdict == ref.VERDICT_TAG_ERROR and not outcome.dispatched
    empty = ref.make_record(rng, 0, sync=False)
    assert engine.receive(empty).verdict == ref.VERDICT_UNSYNCED

    huge = ref.make_record(rng, 33000)
    assert ref.staging_lines(huge) > 512
    assert engine.receive(huge).streamed

    assert engine.counters == {"RECORDS": 11, "TAG_ERRORS": 3, "UNSYNCED": 2, "WRITE_ERRORS": 1,
                               "BAD_DESCRIPTORS": 2, "STREAMED": 3}
    fields = ref.unpack_completion(engine.completions[0])
    assert fields["lane"] == 3 and fields["sequence"] == 0 and fields["flow"] == good.flow
    assert ref.unpack_completion(engine.completions[-1])["sequence"] == 10

    image = engine.memory()
    assert all(image[good.address + i] == plaintext[i] for i in range(184))
    assert bad.address not in image


def test_inject_off_uses_no_allocate():
    rng = random.Random(5)
    engine = ref.Engine(inject=False)
    outcome = engine.receive(ref.make_record(rng, 500))
    assert outcome.verdict == ref.VERDICT_PASS
    assert all(w.awcache == 0b0111 and w.awuser == 0 for w in outcome.writes)
    # a staged record keeps the streamed bit clear
    assert not outcome.streamed
    assert engine.receive(ref.make_record(rng, 500), streamed=True).streamed
