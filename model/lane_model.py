#!/usr/bin/env python3
"""Cycle model of the lane's decode loop and the candidate placement study."""

import argparse
import collections
import os
import time

from deflate import DIST_BASE, LENGTH_BASE, literal_token, match_token
from inflate import BitReader, pad_to_words, decode_stream
from tables import Images, OFFSETS_REGISTER, litlen_link, dist_link
import casefile
import placement
from placement import CANDIDATES, PLACEMENT_LIMIT

WINDOW_BITS = 64
BEAT_TOKENS = min(CANDIDATES - 1, 4)
DIST_COPIES = 2
LONG_CODE_CYCLES = 3

Link = collections.namedtuple(
    "Link", "start end tokens match dist_start long_code end_of_block bits_needed")


class BlockView:
    """Links of one block as the lane decodes them from the table images."""

    def __init__(self, reader, images):
        self.reader = reader
        self.images = images
        self.cache = {}

    def link(self, pos):
        if pos not in self.cache:
            self.cache[pos] = self.decode(pos)
        return self.cache[pos]

    def decode(self, pos):
        reader, images = self.reader, self.images
        kind, values, length, total, long_code = litlen_link(images, reader, pos)
        if kind == "invalid":
            return None
        index_end = pos + (15 if long_code else 10 if length > 8 else 8)
        if kind == "pair":
            tokens = (literal_token(values[0]), literal_token(values[1]))
            return Link(pos, pos + total, tokens, False, None, False, False, index_end)
        if kind != "match":
            tokens = (literal_token(values[0]),) if kind == "literal" else ()
            return Link(pos, pos + total, tokens, False, None, long_code,
                        kind == "end", max(index_end, pos + total))

        symbol = values[0]
        match_length = LENGTH_BASE[symbol - 257] + reader.peek(pos + length, total - length)
        dist_start = pos + total
        found = dist_link(images, reader, dist_start)
        if found is None:
            # Only a position that is not a real link start gets here. The
            # entry still reads as a match, which matters for copy 1.
            return Link(pos, None, (), True, dist_start, long_code, False, float("inf"))
        dist_symbol, dist_length, dist_total, dist_long = found
        distance = DIST_BASE[dist_symbol] + reader.peek(
            dist_start + dist_length, dist_total - dist_length)
        end = dist_start + dist_total
        bits_needed = max(index_end, dist_start + (15 if dist_long else 8), end)
        return Link(pos, end, (match_token(match_length, distance),), True, dist_start,
                    long_code, False, bits_needed)


def build_chain(view, start, positions, window_end, max_tokens, dist_reads):
    """Links from start through candidate positions; returns (links, stop).

    A match joins the chain only when its distance code is one of the
    positions read by the distance copies in this round (dist_reads).
    """
    links, tokens, pos = [], 0, start
    while True:
        if len(links) == CANDIDATES:
            return links, "candidates used"
        if pos not in positions:
            return links, "no candidate"
        link = view.link(pos)
        if link is None or link.bits_needed > window_end:
            return links, "window"
        if link.long_code and links:
            return links, "long code"
        if tokens + len(link.tokens) > max_tokens:
            return links, "token limit"
        if link.match and link.dist_start not in dist_reads:
            return links, "distance copies"
        links.append(link)
        tokens += len(link.tokens)
        if link.end_of_block:
            return links, "end of block"
        if link.long_code:
            return links, "long code"
        pos = link.end


# Distance copy selection
def likely_dist_total(images):
    """Total bits of the distance symbol whose code is all zeros.

    That symbol has the shortest code, so it is the most likely one. It is
    the total field of distance entry 0, which the lane keeps from the fill.
    """
    entry = images.dist[0]
    return (entry >> 11) & 0x1F if entry & 3 == 0 else None


def exact_dist_reads(view, start, positions):
    """Distance codes read in an exact round, chosen in its table-read cycle.

    Copy 0 takes the first match reached from candidate 0 through literal
    and pair links, which is known in that cycle because no earlier link
    needs a distance. Copy 1 takes the first match reached the same way
    from where that distance code would end with the likely total, or else
    the lowest match entry above that distance code.
    """
    first = view.link(start)
    if first is not None and first.long_code:
        return {first.dist_start} if first.match else set()
    first = first_match(view, start, positions)
    if first is None:
        return set()
    reads = {first.dist_start}

    likely = likely_dist_total(view.images)
    second = first_match(view, first.dist_start + likely, positions) if likely else None
    if second is None:
        for candidate in sorted(positions):
            link = view.link(candidate)
            if (candidate > first.dist_start and link is not None and link.match
                    and not link.long_code):
                second = link
                break
    if second is not None:
        reads.add(second.dist_start)
    return reads


def first_match(view, pos, positions):
    """The first match entry reached from pos through literal and pair links."""
    while pos in positions:
        link = view.link(pos)
        if link is None or link.long_code or link.end_of_block:
            return None
        if link.match:
            return link
        pos = link.end
    return None


def speculative_dist_reads(view, order):
    """Distance codes read in a speculative round: the first two matches.

    A long code's distance code is found only by the long-code unit, so it
    is read after that unit and only for candidate 0.
    """
    reads = set()
    for index, candidate in enumerate(order):
        link = view.link(candidate)
        if link is None or not link.match or len(reads) == DIST_COPIES:
            continue
        if not link.long_code or index == 0:
            reads.add(link.dist_start)
    return reads


# Policies
class Policy:
    name = ""
    max_tokens = BEAT_TOKENS
    fixed = ()

    def prepare(self, links):
        pass

    def candidates(self, view, pos):
        return {pos} | {pos + offset for offset in self.fixed}


class PolicyA(Policy):
    """A round every cycle from the registered position, two chains ahead."""
    name = "a"

    def prepare(self, links):
        self.ranked = placement.offsets_a(links)

    def offsets(self, history):
        chosen = []
        if len(history) >= 2 and 0 < history[-1] + history[-2] <= PLACEMENT_LIMIT:
            chosen.append(history[-1] + history[-2])
        for offset in self.ranked:
            if len(chosen) == CANDIDATES - 1:
                break
            if offset not in chosen:
                chosen.append(offset)
        return chosen


class PolicyB(Policy):
    """Exact rounds of one beat, candidates at likely one- and two-link lengths."""
    name = "b"

    def prepare(self, links):
        self.fixed = placement.offsets_b(links)


class PolicyC(Policy):
    """Exact rounds of up to two beats, greedy placement for the longest chain."""
    name = "c"
    max_tokens = 2 * BEAT_TOKENS

    def prepare(self, links):
        self.fixed = placement.offsets_c(links)


class PolicyD(Policy):
    """Policy c's exact rounds with one beat each, offsets from register 16.

    This is the policy that the lane implements: the builder writes the
    offsets by the rule of the interface page, from the images alone.
    """
    name = "d"

    def prepare(self, links, images=None):
        register = images.registers[OFFSETS_REGISTER]
        offsets = [(register >> (6 * index)) & 0x3F for index in range(CANDIDATES - 1)]
        self.fixed = tuple(offset for offset in offsets if offset)


class PlacementBound(PolicyC):
    """Policy c's rounds with candidates at the true next link starts.

    No placement can beat it under the same round timing, so it bounds
    what any policy could reach. It is a reference, not a design.
    """
    name = "bound"

    def candidates(self, view, pos):
        positions = [pos]
        while len(positions) < CANDIDATES:
            link = view.link(positions[-1])
            if link is None or link.end_of_block or link.end - pos > PLACEMENT_LIMIT:
                break
            positions.append(link.end)
        return set(positions)


# Cycle simulation
class Result:
    def __init__(self):
        self.beats = []
        self.stats = collections.Counter()
        self.trace = []

    def emit(self, cycle, tokens):
        for first in range(0, len(tokens), BEAT_TOKENS):
            beat_cycle = cycle + first // BEAT_TOKENS
            if self.beats and beat_cycle <= self.beats[-1][0]:
                raise AssertionError("two beats in cycle %d" % beat_cycle)
            self.beats.append((beat_cycle, tokens[first:first + BEAT_TOKENS]))

    def tokens(self):
        return [token for _, tokens in self.beats for token in tokens]

    def cycles(self):
        return self.beats[-1][0] - self.beats[0][0] + 1


def round_cycles(links):
    """Cycles from a round's address cycle to its resolve cycle."""
    cycles = 2
    if any(link.match for link in links):
        cycles += 1
    if links[0].long_code:
        cycles += LONG_CODE_CYCLES
    return cycles


def run_exact(view, start, policy, trace=False):
    """Policies b and c: every round starts at the exact position.

    The resolve cycle of one round is the address cycle of the next, and
    the round's beats leave in the cycles after its resolve cycle.
    """
    result = Result()
    cycle, pos = 0, start
    while True:
        positions = policy.candidates(view, pos)
        window_end = pos + WINDOW_BITS
        reads = exact_dist_reads(view, pos, positions)
        links, stop = build_chain(view, pos, positions, window_end, policy.max_tokens, reads)
        if not links:
            raise AssertionError("no link at exact position %d" % pos)
        cycles = round_cycles(links)
        resolve = cycle + cycles
        result.emit(resolve + 1, tuple(token for link in links for token in link.tokens))

        stats = result.stats
        stats["rounds"] += 1
        stats["match rounds"] += any(link.match for link in links)
        stats["long code rounds"] += links[0].long_code
        stats["stop: " + stop] += 1
        if trace:
            result.trace.append((cycle, pos, links, cycles))

        pos, cycle = links[-1].end, resolve
        if links[-1].end_of_block:
            return result


def run_pipelined(view, start, policy, trace=False):
    """Policy a: a round issues every cycle from the registered position.

    A chain without a match can be resolved two cycles after its address
    cycle and a chain with a match three cycles after it. A position with
    no such chain is a miss, and the round issued in that cycle restarts
    at the exact position with candidate 0.
    """
    result = Result()
    rounds = {}
    history = []
    pos, cycle, busy_until = start, 0, 0
    while True:
        order = [pos] + [pos + offset for offset in policy.offsets(history)]
        positions = set(order)
        reads = speculative_dist_reads(view, order)
        chains = {}
        for candidate in order:
            if candidate not in chains:
                chains[candidate], _ = build_chain(view, candidate, positions,
                                                   pos + WINDOW_BITS, BEAT_TOKENS, reads)
        rounds[cycle] = chains
        rounds.pop(cycle - 4, None)

        if cycle >= busy_until:
            found = None
            chain = rounds.get(cycle - 2, {}).get(pos)
            if chain and not any(link.match for link in chain):
                found = chain
            chain = rounds.get(cycle - 3, {}).get(pos)
            if found is None and chain and any(link.match for link in chain):
                found = chain
            if found is None:
                result.stats["misses"] += 1
                if cycle - busy_until > 100:
                    raise AssertionError("no progress at position %d" % pos)
            else:
                extra = LONG_CODE_CYCLES if found[0].long_code else 0
                result.emit(cycle + extra + 1,
                            tuple(token for link in found for token in link.tokens))
                result.stats["rounds"] += 1
                result.stats["long code rounds"] += found[0].long_code
                if trace:
                    result.trace.append((cycle, pos, found, extra + 1))
                history.append(found[-1].end - pos)
                pos = found[-1].end
                busy_until = cycle + extra + 1
                if found[-1].end_of_block:
                    return result
        cycle += 1


POLICIES = {"a": (PolicyA, run_pipelined), "b": (PolicyB, run_exact),
            "c": (PolicyC, run_exact), "d": (PolicyD, run_exact),
            "bound": (PlacementBound, run_exact)}


# Measured blocks of the case files
CLASSES = [
    ("text-like", ["workload0", "workload2"]),
    ("binary-like", ["workload1", "workload3"]),
    ("short-code virus", ["virus0", "virus1", "virus2", "virus3"]),
    ("flat codes", ["long_flat"]),
    ("long codes", ["long_litlen", "long_list", "long_dist"]),
]


def measured_blocks(directory, name):
    data, fmt, expected, info = casefile.read_case(directory, name)
    tokens, _, blocks = decode_stream(data, fmt)
    if tokens != expected:
        raise AssertionError("%s: decoder tokens differ from the case file" % name)
    reader = BitReader(pad_to_words(data))
    pairs = set(tuple(info[6 + 2 * index:8 + 2 * index]) for index in range(info[5]))
    for block in blocks:
        if (block["first"], block["last"]) in pairs:
            yield block, reader, tokens[block["first"]:block["last"] + 1]


def simulate_block(block, reader, expected, policy_name, trace=False):
    policy_class, runner = POLICIES[policy_name]
    images = Images(block["litlen_lengths"], block["dist_lengths"])
    policy = policy_class()
    links = placement.link_length_distribution(
        block["litlen_lengths"], block["dist_lengths"], images.litlen)
    if isinstance(policy, PolicyD):
        policy.prepare(links, images)
    else:
        policy.prepare(links)
    result = runner(BlockView(reader, images), block["data_start"], policy, trace)
    if result.tokens() != expected:
        raise AssertionError("lane model tokens differ from the decoder")
    return result, policy


def study(directory, policy_names, classes=CLASSES):
    rows = []
    for class_name, names in classes:
        for policy_name in policy_names:
            tokens = cycles = 0
            lowest = None
            stats = collections.Counter()
            for name in names:
                for block, reader, expected in measured_blocks(directory, name):
                    result, _ = simulate_block(block, reader, expected, policy_name)
                    rate = len(expected) / result.cycles()
                    lowest = rate if lowest is None else min(lowest, rate)
                    tokens += len(expected)
                    cycles += result.cycles()
                    stats.update(result.stats)
            rows.append((class_name, policy_name, tokens, cycles, lowest, stats))
    return rows


def print_study(rows):
    print("%-17s %6s %8s %8s %8s %7s" % ("class", "policy", "tokens", "cycles",
                                          "tok/cyc", "lowest"))
    for class_name, policy_name, tokens, cycles, lowest, _ in rows:
        print("%-17s %6s %8d %8d %8.3f %7.3f" % (class_name, policy_name, tokens,
                                                 cycles, tokens / cycles, lowest))
    print()
    for class_name, policy_name, tokens, _, _, stats in rows:
        rounds = stats["rounds"]
        shares = ", ".join("%s %.2f" % (key, value / rounds)
                           for key, value in sorted(stats.items()) if key != "rounds")
        print("%s, %s: %.2f tokens per resolve; per resolve: %s" % (
            class_name, policy_name, tokens / rounds, shares))


def print_trace(directory, name, policy_name, rounds):
    for block, reader, expected in measured_blocks(directory, name):
        result, policy = simulate_block(block, reader, expected, policy_name, trace=True)
        offsets = list(policy.fixed) if policy.fixed else "per round"
        print("block data at bit %d, offsets %s" % (block["data_start"], offsets))
        print("%7s %9s %6s %6s  %s" % ("address", "position", "cycles", "tokens",
                                       "links (offset+bits, m for a match)"))
        for cycle, pos, links, cycles in result.trace[:rounds]:
            text = " ".join("%d+%d%s" % (link.start - pos, link.end - link.start,
                                         "m" if link.match else "") for link in links)
            print("%7d %9d %6d %6d  %s" % (cycle, pos, cycles,
                                          sum(len(link.tokens) for link in links), text))
        return


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default=os.path.join(here, "..", "tests", "cases"))
    parser.add_argument("--policies", default="a,b,c,d,bound")
    parser.add_argument("--trace", metavar="CASE", help="print the rounds of the first measured block")
    parser.add_argument("--rounds", type=int, default=40)
    args = parser.parse_args()
    policies = args.policies.split(",")

    if args.trace:
        print_trace(args.cases, args.trace, policies[0], args.rounds)
        return
    started = time.time()
    print_study(study(args.cases, policies))
    print("\n%.1f s" % (time.time() - started))


if __name__ == "__main__":
    main()
