#!/usr/bin/env python3
import argparse
import random
import sys
from dataclasses import dataclass, replace
from pathlib import Path

SLICES = 8
BANKS = 8
SLICE_DOCS = 2048
RANGE_DOCS = 128
RANKS = 32
BLOCK_BEATS = 4
BEAT_POSTINGS = 32
MAX_TERMS = 32
MAX_REGION_BEATS = 32
NO_ERROR = (1 << 64) - 1

META_QUERIES = 0
META_QUERY_WORDS = 1
META_BASE = 2
META_BEATS = 3
META_ERROR_BEAT = 4
META_BLOCKS = 6
META_FLAGS = 7
META_ELIGIBLE = 8
META_MORE_ERRORS = range(9, 16)
META_LATE_BEAT = 16
META_LATE_BEATS = 17
META_LATE_LATENCY = 18
META_WORDS = 19
FLAG_FAILED = 1
FLAG_SKIP_DISABLE = 2


class CaseError(ValueError):
    pass


@dataclass(frozen=True)
class Term:
    weight: int
    max_impact: int
    desc_base: int
    desc_beats: int


@dataclass(frozen=True)
class Query:
    tag: int
    terms: tuple


@dataclass(frozen=True)
class Descriptor:
    block_addr: int
    first: int
    last: int
    block_max: int
    count: int
    last_in_list: bool

    @property
    def empty(self):
        return self.last < self.first


@dataclass(frozen=True)
class Block:
    term: int
    slice: int
    position: int
    descriptor: Descriptor


@dataclass
class Outcome:
    query: Query
    scores: dict
    failed: bool
    blocks: list
    dropped: list
    words: list
    threshold: int
    eligible: list
    range_held: list


# field packing

def encode_header(tag, terms, reserved=0):
    if not 1 <= terms <= MAX_TERMS:
        raise CaseError(f"query of {terms} terms")
    return (terms - 1) | (tag & 0xFF) << 8 | reserved


def encode_term(weight, max_impact, desc_base, desc_beats, reserved=0):
    if not 1 <= desc_beats <= MAX_REGION_BEATS:
        raise CaseError(f"descriptor region of {desc_beats} beats")
    return (weight | max_impact << 8 | desc_base << 16
            | (desc_beats - 1) << 44 | reserved)


def encode_descriptor(descriptor):
    return (descriptor.block_addr
            | descriptor.first << 26
            | descriptor.last << 37
            | descriptor.block_max << 48
            | (descriptor.count - 1) << 56
            | int(descriptor.last_in_list) << 63)


def decode_descriptor(word):
    return Descriptor(block_addr=word & ((1 << 26) - 1),
                      first=word >> 26 & 0x7FF,
                      last=word >> 37 & 0x7FF,
                      block_max=word >> 48 & 0xFF,
                      count=(word >> 56 & 0x7F) + 1,
                      last_in_list=bool(word >> 63 & 1))


def encode_result(tag, rank, score=0, doc=0, valid=False, failed=False):
    return (score | doc << 24 | tag << 40 | rank << 48 | int(valid) << 53
            | int(failed) << 54 | int(rank == RANKS - 1) << 55)


def bank_of(doc):
    return (doc & 7) ^ (doc >> 3 & 7)


def parse_queries(words):
    queries = []
    position = 0
    while position < len(words):
        header = words[position]
        count = (header & 0x1F) + 1
        tag = header >> 8 & 0xFF
        term_words = words[position + 1:position + 1 + count]
        if len(term_words) < count:
            raise CaseError("query stream ends inside a query")
        terms = tuple(Term(weight=word & 0xFF,
                           max_impact=word >> 8 & 0xFF,
                           desc_base=word >> 16 & ((1 << 28) - 1),
                           desc_beats=(word >> 44 & 0x1F) + 1)
                      for word in term_words)
        queries.append(Query(tag, terms))
        position += 1 + count
    return queries


class Image:
    def __init__(self, base, beats, error_beats=()):
        self.base = base
        self.beats = beats
        self.error_beats = frozenset(beat for beat in error_beats if beat != NO_ERROR)

    def holds(self, address):
        return 0 <= address - self.base < len(self.beats)

    def fails(self, address):
        return address in self.error_beats or not self.holds(address)

    def read(self, address):
        if self.fails(address):
            return None
        return self.beats[address - self.base]


# descriptor lists

def term_lists(image, term):
    """Descriptors that each slice takes for one term, and whether an error
    response hit the region."""
    lists = [[] for _ in range(SLICES)]
    open_slices = list(range(SLICES))
    failed = False
    final = term.desc_beats - 1
    for beat in range(term.desc_beats):
        address = term.desc_base + beat
        if not open_slices:
            # the whole region is read, so an error past every list's end
            # still fails the query
            failed |= image.fails(address)
            continue
        data = image.read(address)
        if data is None:
            failed = True
            break
        still_open = []
        for slice_index in open_slices:
            descriptor = decode_descriptor(data >> 64 * slice_index & (2**64 - 1))
            if beat == final:
                descriptor = replace(descriptor, last_in_list=True)
            if not descriptor.empty:
                lists[slice_index].append(descriptor)
            if not descriptor.last_in_list:
                still_open.append(slice_index)
        open_slices = still_open
    return lists, failed


def block_postings(image, descriptor):
    """Postings of a block as (local doc, impact), or None if a beat of the
    block came with an error response."""
    first_beat = descriptor.block_addr * BLOCK_BEATS
    data = [image.read(first_beat + beat) for beat in range(BLOCK_BEATS)]
    if any(beat is None for beat in data):
        return None
    postings = []
    doc = descriptor.first
    for index in range(descriptor.count):
        field = data[index // BEAT_POSTINGS] >> 16 * (index % BEAT_POSTINGS) & 0xFFFF
        doc += field & 0xFF
        postings.append((doc, field >> 8))
    return postings


def check_block(term, descriptor, postings, seen):
    docs = [doc for doc, _ in postings]
    if any(b <= a for a, b in zip(docs, docs[1:])):
        raise CaseError("documents of a block do not strictly increase")
    if docs[-1] > descriptor.last or docs[-1] >= SLICE_DOCS:
        raise CaseError(f"document {docs[-1]} past the block's last {descriptor.last}")
    highest = max(impact for _, impact in postings)
    if highest > descriptor.block_max or descriptor.block_max > term.max_impact:
        raise CaseError("block_max below an impact or above the term's max_impact")
    if seen.intersection(docs):
        raise CaseError("a document appears twice in a term's list")
    seen.update(docs)


def rank(scores):
    return sorted(((score, doc) for doc, score in scores.items() if score),
                  key=lambda entry: (-entry[0], entry[1]))[:RANKS]


def result_words(tag, scores, failed):
    ranked = rank(scores)
    words = []
    for position in range(RANKS):
        if position < len(ranked):
            score, doc = ranked[position]
            words.append(encode_result(tag, position, score, doc, True, failed))
        else:
            words.append(encode_result(tag, position, failed=failed))
    return words


def suffix_sums(terms):
    sums = [0] * (len(terms) + 1)
    for index in range(len(terms) - 1, -1, -1):
        sums[index] = sums[index + 1] + terms[index].weight * terms[index].max_impact
    return sums


def skip_eligible(query, term_blocks, threshold, with_range=True):
    """Blocks that a correct skip rule may skip when the query ends with the
    given threshold score.  The bound is the lowest that any order of
    completion can give: unrounded range maxima of the earlier terms only,
    with every eligible block already left out.  Without the range maxima
    the bound is that of a rule that ignores partial scores."""
    suffix = suffix_sums(query.terms)
    partial = [[0] * SLICE_DOCS for _ in range(SLICES)]
    eligible = []
    for index, term in enumerate(query.terms):
        updates = []
        for block, postings in term_blocks[index]:
            descriptor = block.descriptor
            start = (descriptor.first // RANGE_DOCS) * RANGE_DOCS
            stop = (descriptor.last // RANGE_DOCS + 1) * RANGE_DOCS
            range_max = max(partial[block.slice][start:stop]) if with_range else 0
            bound = term.weight * descriptor.block_max + suffix[index + 1] + range_max
            if bound < threshold:
                eligible.append(block)
            elif postings is not None:
                updates.append((block.slice, postings))
        for slice_index, postings in updates:
            for doc, impact in postings:
                partial[slice_index][doc] += term.weight * impact
    return eligible


def run_query(image, query):
    scores = {}
    failed = False
    blocks = []
    dropped = []
    term_blocks = []
    for index, term in enumerate(query.terms):
        lists, region_failed = term_lists(image, term)
        failed |= region_failed
        fetched = []
        for slice_index, descriptors in enumerate(lists):
            seen = set()
            for position, descriptor in enumerate(descriptors):
                block = Block(index, slice_index, position, descriptor)
                postings = block_postings(image, descriptor)
                blocks.append(block)
                fetched.append((block, postings))
                if postings is None:
                    failed = True
                    dropped.append(block)
                    continue
                check_block(term, descriptor, postings, seen)
                for doc, impact in postings:
                    global_doc = slice_index * SLICE_DOCS + doc
                    scores[global_doc] = scores.get(global_doc, 0) + term.weight * impact
        term_blocks.append(fetched)
    ranked = rank(scores)
    threshold = ranked[-1][0] if len(ranked) == RANKS else 0
    eligible = skip_eligible(query, term_blocks, threshold)
    without_range = skip_eligible(query, term_blocks, threshold, with_range=False)
    return Outcome(query=query, scores=scores, failed=failed, blocks=blocks,
                   dropped=dropped, words=result_words(query.tag, scores, failed),
                   threshold=threshold, eligible=eligible,
                   range_held=[block for block in without_range if block not in eligible])


def result_without(image, outcome, left_out):
    """Result words of a query with the given blocks left out."""
    scores = {}
    for block in outcome.blocks:
        if block in left_out or block in outcome.dropped:
            continue
        weight = outcome.query.terms[block.term].weight
        for doc, impact in block_postings(image, block.descriptor):
            key = block.slice * SLICE_DOCS + doc
            scores[key] = scores.get(key, 0) + weight * impact
    return result_words(outcome.query.tag, scores, outcome.failed)


def run_queries(image, queries, skip_disable=False):
    outcomes = [run_query(image, query) for query in queries]
    for outcome in outcomes:
        hit = [block for block in outcome.dropped if block in outcome.eligible]
        if hit and not skip_disable:
            raise CaseError("an error beat lies in a block that may be skipped")
    return outcomes


# case files

def read_hex(path):
    words = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            words.append(int(text, 16))
    return words


def write_hex(path, words, digits, note=None):
    lines = [f"// {note}"] if note else []
    lines += [f"{word:0{digits}x}" for word in words]
    Path(path).write_text("\n".join(lines) + "\n")


@dataclass
class Case:
    name: str
    meta: list
    image: Image
    query_words: list
    expect: list

    @property
    def skip_disable(self):
        return bool(self.meta[META_FLAGS] & FLAG_SKIP_DISABLE)


def error_beats_of(meta):
    return [meta[index] for index in [META_ERROR_BEAT, *META_MORE_ERRORS] if index < len(meta)]


def meta_words(queries, words, image, error_beats, latency, outcomes, flags, late=None):
    if len(error_beats) > 1 + len(META_MORE_ERRORS):
        raise CaseError(f"{len(error_beats)} error beats")
    errors = list(error_beats) + [NO_ERROR] * (1 + len(META_MORE_ERRORS) - len(error_beats))
    meta = [len(queries), len(words), image.base, len(image.beats), errors[0], latency,
            sum(len(outcome.blocks) for outcome in outcomes), flags,
            sum(len(outcome.eligible) for outcome in outcomes)]
    return meta + errors[1:] + list(late or (NO_ERROR, 0, 0))


def load_case(directory):
    directory = Path(directory)
    meta = read_hex(directory / "meta.hex")
    image = Image(meta[META_BASE], read_hex(directory / "image.hex"), error_beats_of(meta))
    return Case(directory.name, meta, image, read_hex(directory / "queries.hex"),
                read_hex(directory / "expect.hex"))


def check_case(case):
    """Recompute a case from its image and queries; returns the outcomes and
    a list of differences from its files."""
    problems = []
    queries = parse_queries(case.query_words)
    outcomes = run_queries(case.image, queries, case.skip_disable)
    words = [word for outcome in outcomes for word in outcome.words]
    any_failed = any(outcome.failed for outcome in outcomes)
    expected_meta = {
        META_QUERIES: len(queries),
        META_QUERY_WORDS: len(case.query_words),
        META_BEATS: len(case.image.beats),
        META_BLOCKS: sum(len(outcome.blocks) for outcome in outcomes),
        META_ELIGIBLE: sum(len(outcome.eligible) for outcome in outcomes),
    }
    if len(case.meta) != META_WORDS:
        problems.append(f"{len(case.meta)} meta words, {META_WORDS} expected")
    for index, value in expected_meta.items():
        if index < len(case.meta) and case.meta[index] != value:
            problems.append(f"meta word {index} is {case.meta[index]}, model gives {value}")
    if bool(case.meta[META_FLAGS] & FLAG_FAILED) != any_failed:
        problems.append("meta failed flag disagrees with the model")
    if len(words) != len(case.expect):
        problems.append(f"{len(case.expect)} expected words, model gives {len(words)}")
    for index, (model_word, file_word) in enumerate(zip(words, case.expect)):
        if model_word != file_word:
            problems.append(f"query {index // RANKS} rank {index % RANKS}: "
                            f"file {file_word:016x}, model {model_word:016x}")
    return outcomes, problems


# crossbar cycle model

def rows_of(banks):
    return [banks[start:start + 8] for start in range(0, len(banks), 8)]


def random_bank_rows(blocks, rng):
    rows = []
    for _ in range(blocks):
        docs = sorted(rng.sample(range(SLICE_DOCS), 128))
        rows.extend(rows_of([bank_of(doc) for doc in docs]))
    return rows


def feed_groups(rows, lanes, aligned):
    """Groups of updates that enter the lanes together.  Aligned: each row
    starts at lane 0 (posting i of a row to lane i mod lanes).  Otherwise the
    postings run on across rows, lanes at a time."""
    groups = []
    if aligned:
        for row in rows:
            groups.extend(row[start:start + lanes] for start in range(0, len(row), lanes))
    else:
        banks = [bank for row in rows for bank in row]
        groups.extend(banks[start:start + lanes] for start in range(0, len(banks), lanes))
    return groups


def crossbar_cycles(groups, lanes, depth=4, same_cycle_refill=True):
    windows = [[] for _ in range(lanes)]
    diagonal = 0
    cycles = 0
    next_group = 0
    while next_group < len(groups) or any(windows):
        lane_taken = [False] * lanes
        bank_taken = [False] * BANKS
        grants = []

        # wavefront allocation
        for step in range(BANKS):
            offset = (diagonal + step) % BANKS
            for lane in range(lanes):
                bank = (lane + offset) % BANKS
                if not lane_taken[lane] and not bank_taken[bank] and bank in windows[lane]:
                    lane_taken[lane] = True
                    bank_taken[bank] = True
                    grants.append((lane, bank))
        occupancy = [len(window) for window in windows]
        for lane, bank in grants:
            windows[lane].remove(bank)
        if same_cycle_refill:
            occupancy = [len(window) for window in windows]

        # lock-step feed
        if next_group < len(groups):
            group = groups[next_group]
            if all(occupancy[lane] < depth for lane in range(len(group))):
                for lane, bank in enumerate(group):
                    windows[lane].append(bank)
                next_group += 1

        diagonal = (diagonal + 1) % BANKS
        cycles += 1
    return cycles


def crossbar_rate(lanes, rows, aligned=True, same_cycle_refill=True):
    groups = feed_groups(rows, lanes, aligned)
    updates = sum(len(row) for row in rows)
    return updates / crossbar_cycles(groups, lanes, same_cycle_refill=same_cycle_refill)


def case_bank_rows(case):
    """Rows of banks that each slice scores in a case, in list order."""
    rows = [[] for _ in range(SLICES)]
    for query in parse_queries(case.query_words):
        for term in query.terms:
            lists, _ = term_lists(case.image, term)
            for slice_index, descriptors in enumerate(lists):
                for descriptor in descriptors:
                    postings = block_postings(case.image, descriptor) or []
                    rows[slice_index].extend(rows_of([bank_of(doc) for doc, _ in postings]))
    return [slice_rows for slice_rows in rows if slice_rows]


def print_crossbar(slices, title):
    print(f"crossbar updates per cycle: {title}, four-entry windows")
    print(f"{'row feed':10s}"
          + "".join(f"{name:>12s}" for name in ("aligned", "aligned", "continuous", "continuous")))
    print(f"{'refill':10s}"
          + "".join(f"{name:>12s}" for name in ("same cycle", "next cycle") * 2))
    updates = sum(len(row) for rows in slices for row in rows)
    for lanes in (8, 7, 6):
        figures = []
        for aligned in (True, False):
            for refill in (True, False):
                cycles = sum(crossbar_cycles(feed_groups(rows, lanes, aligned), lanes,
                                             same_cycle_refill=refill) for rows in slices)
                figures.append(updates / cycles)
        print(f"{lanes} lanes   " + "".join(f"{figure:12.2f}" for figure in figures))


def case_directories(paths):
    if paths:
        return [Path(path) for path in paths]
    root = Path(__file__).resolve().parent.parent / "tests" / "cases"
    return sorted(path for path in root.iterdir() if (path / "meta.hex").exists())


def main():
    parser = argparse.ArgumentParser(description="Yellowtail-SDE reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check", help="recompute test cases and compare")
    check.add_argument("cases", nargs="*", help="case directories (default: all)")
    crossbar = commands.add_parser("crossbar", help="crossbar throughput")
    crossbar.add_argument("--blocks", type=int, default=1000)
    crossbar.add_argument("--seed", type=int, default=1)
    crossbar.add_argument("--case", help="take the postings of a test case instead")
    arguments = parser.parse_args()

    if arguments.command == "crossbar":
        if arguments.case:
            case = load_case(arguments.case)
            print_crossbar(case_bank_rows(case), f"postings of case {case.name}")
        else:
            rows = random_bank_rows(arguments.blocks, random.Random(arguments.seed))
            print_crossbar([rows], f"{arguments.blocks} blocks of 128 random documents, "
                                    f"seed {arguments.seed}")
        return 0

    status = 0
    print("case          queries  blocks  dropped  skip-eligible  failed")
    for directory in case_directories(arguments.cases):
        case = load_case(directory)
        outcomes, problems = check_case(case)
        blocks = sum(len(outcome.blocks) for outcome in outcomes)
        dropped = sum(len(outcome.dropped) for outcome in outcomes)
        eligible = sum(len(outcome.eligible) for outcome in outcomes)
        failed = sum(outcome.failed for outcome in outcomes)
        print(f"{case.name:12s} {len(outcomes):8d} {blocks:7d} {dropped:8d} "
              f"{eligible:14d} {failed:7d}")
        for problem in problems:
            print(f"  {problem}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
