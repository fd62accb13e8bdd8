#!/usr/bin/env python3
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import yt_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
CASE_NAMES = ["workload", "basic", "ties", "sweep20", "fewdocs", "bankstress",
              "conflictfree", "errors", "overlap", "random", "rangemax", "prefetch",
              "slotwait"]


# brute-force scorer, written apart from the model

def hex_words(path):
    words = []
    for line in Path(path).read_text().splitlines():
        text = line.partition("//")[0].strip()
        if text:
            words.append(int(text, 16))
    return words


def little_endian(beat):
    return beat.to_bytes(64, "little")


def field(raw, low, width):
    return raw >> low & ((1 << width) - 1)


def brute_force(meta, image, stream):
    base = meta[2]
    error_beats = {meta[4], *meta[9:16]}

    def fetch(address):
        if address in error_beats or not 0 <= address - base < len(image):
            return None
        return little_endian(image[address - base])

    results = []
    blocks_seen = 0
    any_failed = False
    position = 0
    while position < len(stream):
        header = stream[position]
        term_words = stream[position + 1:position + 2 + field(header, 0, 5)]
        position += 1 + len(term_words)
        tag = field(header, 8, 8)
        scores = [0] * 16384
        failed = False
        for word in term_words:
            weight = field(word, 0, 8)
            base_beat = field(word, 16, 28)
            region = field(word, 44, 5) + 1
            for lane in range(8):
                for beat in range(region):
                    raw = fetch(base_beat + beat)
                    if raw is None:
                        failed = True
                        break
                    entry = int.from_bytes(raw[8 * lane:8 * lane + 8], "little")
                    first = field(entry, 26, 11)
                    last = field(entry, 37, 11)
                    if last >= first:
                        blocks_seen += 1
                        pieces = [fetch(field(entry, 0, 26) * 4 + k) for k in range(4)]
                        if None in pieces:
                            failed = True
                        else:
                            postings = b"".join(pieces)
                            doc = first
                            for j in range(field(entry, 56, 7) + 1):
                                doc += postings[2 * j]
                                scores[lane * 2048 + doc] += weight * postings[2 * j + 1]
                    if field(entry, 63, 1):
                        break
        any_failed |= failed
        taken = set()
        for rank in range(32):
            best = None
            for doc in range(16384):
                if not scores[doc] or doc in taken:
                    continue
                if best is None or scores[doc] > scores[best]:
                    best = doc
            word = tag << 40 | rank << 48 | failed << 54 | (rank == 31) << 55
            if best is not None:
                taken.add(best)
                word |= scores[best] | best << 24 | 1 << 53
            results.append(word)
    return results, blocks_seen, any_failed


def test_cases_match_brute_force():
    for name in CASE_NAMES:
        directory = CASES / name
        meta = hex_words(directory / "meta.hex")
        image = hex_words(directory / "image.hex")
        stream = hex_words(directory / "queries.hex")
        expect = hex_words(directory / "expect.hex")
        words, blocks, failed = brute_force(meta, image, stream)
        assert words == expect, f"{name}: brute force differs from expect.hex"
        assert blocks == meta[6], f"{name}: {blocks} blocks, meta gives {meta[6]}"
        assert failed == bool(meta[7] & 1), f"{name}: failed flag"


def test_cases_match_model():
    for name in CASE_NAMES:
        _, problems = model.check_case(model.load_case(CASES / name))
        assert not problems, f"{name}: {problems[:3]}"


def test_skipping_eligible_blocks_keeps_result():
    for name in CASE_NAMES:
        case = model.load_case(CASES / name)
        for query in model.parse_queries(case.query_words):
            outcome = model.run_query(case.image, query)
            skipped = set(outcome.eligible)
            scores = {}
            for block in outcome.blocks:
                if block in skipped or block in outcome.dropped:
                    continue
                weight = query.terms[block.term].weight
                for doc, impact in model.block_postings(case.image, block.descriptor):
                    key = block.slice * model.SLICE_DOCS + doc
                    scores[key] = scores.get(key, 0) + weight * impact
            assert model.result_words(query.tag, scores, outcome.failed) == outcome.words, \
                f"{name}: tag {query.tag:#x} changes when eligible blocks are skipped"


def test_range_maxima_matter():
    case = model.load_case(CASES / "rangemax")
    query = next(query for query in model.parse_queries(case.query_words) if query.tag == 0xA1)
    outcome = model.run_query(case.image, query)
    assert len(outcome.eligible) >= 32, f"{len(outcome.eligible)} skip-eligible blocks"
    for s in range(model.SLICES):
        changing = [block for block in outcome.range_held if block.slice == s
                    and model.result_without(case.image, outcome, {block}) != outcome.words]
        assert changing, f"slice {s}: no block whose loss through a low bound changes the result"


# three documents by hand

def descriptor(block_addr, first, last, block_max, postings, final):
    return (block_addr | first << 26 | last << 37 | block_max << 48
            | (postings - 1) << 56 | final << 63)


def hand_image():
    empty = descriptor(0, 1, 0, 0, 1, 1)
    lanes_a = [empty] * 8
    lanes_b = [empty] * 8
    lanes_a[0] = descriptor(0x41, 5, 5, 10, 1, 1)
    lanes_a[7] = descriptor(0x42, 2040, 2047, 7, 1, 1)
    lanes_b[1] = descriptor(0x43, 0, 3, 7, 1, 1)
    lanes_b[7] = descriptor(0x44, 2047, 2047, 2, 1, 1)
    beats = [0] * 20
    beats[0] = sum(lane << 64 * s for s, lane in enumerate(lanes_a))
    beats[1] = sum(lane << 64 * s for s, lane in enumerate(lanes_b))
    beats[4] = 0x0A00
    beats[8] = 0x0707
    beats[12] = 0x0703
    beats[16] = 0x0200
    stream = [0x3C01,
              2 | 10 << 8 | 0x100 << 16,
              3 | 7 << 8 | 0x101 << 16]
    return beats, stream


def hand_run(error_beat):
    beats, stream = hand_image()
    image = model.Image(0x100, beats, [error_beat])
    return model.run_queries(image, model.parse_queries(stream), True)[0].words


def test_three_documents():
    expected = [0x00203C0803000015,
                0x00213C0005000014,
                0x00223C3FFF000014]
    expected += [0x00003C0000000000 | rank << 48 for rank in range(3, 31)]
    expected += [0x009F3C0000000000]
    assert hand_run(model.NO_ERROR) == expected


def test_three_documents_posting_error():
    expected = [0x00603C0803000015,
                0x00613C0005000014,
                0x00623C3FFF00000E]
    expected += [0x00403C0000000000 | rank << 48 for rank in range(3, 31)]
    expected += [0x00DF3C0000000000]
    assert hand_run(0x110) == expected


def test_three_documents_descriptor_error():
    expected = [0x00603C0005000014,
                0x00613C3FFF00000E]
    expected += [0x00403C0000000000 | rank << 48 for rank in range(2, 31)]
    expected += [0x00DF3C0000000000]
    assert hand_run(0x101) == expected


# crossbar cycle model

def test_crossbar_limits():
    distinct = [list(range(8))] * 200
    assert model.crossbar_rate(8, distinct) > 7.9
    one_bank = [[3] * 8] * 100
    assert 0.99 < model.crossbar_rate(8, one_bank) <= 1.0
    partial = [[5, 6, 7]] * 100
    assert 2.9 < model.crossbar_rate(8, partial) <= 3.0
    rows = model.random_bank_rows(50, random.Random(7))
    assert 5.5 < model.crossbar_rate(8, rows) < 6.5
    assert 3.5 < model.crossbar_rate(6, rows) <= 4.0
    assert 4.8 < model.crossbar_rate(6, rows, aligned=False) < 5.5


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failures = 0
    for test in tests:
        try:
            test()
            print(f"pass  {test.__name__}")
        except Exception as error:
            failures += 1
            print(f"FAIL  {test.__name__}: {error!r}")
    print(f"{len(tests) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
