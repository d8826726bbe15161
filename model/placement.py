"""Candidate offsets from a block's link-length distribution."""

import collections

from deflate import DIST_EXTRA, END_OF_BLOCK, litlen_extra

CANDIDATES = 4
PLACEMENT_LIMIT = 56
ONE = 1 << 16


def link_length_distribution(litlen_lengths, dist_lengths, litlen_entries):
    """Pr(link length = t) in units of 2^-16, for random coded bits.

    A link is what one literal/length entry decodes: a pair, a literal, the
    end code, or a match with its distance code and every extra bit. With
    random bits each entry is hit with weight 2^-8, each overflow slot with
    2^-10 and each code of 11 bits or more with 2^-length. The sums are
    exact in units of 2^-30 and truncated once at the end.
    """
    dist_weights = collections.Counter()
    for symbol, length in enumerate(dist_lengths[:30]):
        if length:
            dist_weights[length + DIST_EXTRA[symbol]] += 1 << (15 - length)

    exact = collections.Counter()

    def add(total, weight, match):
        if not match:
            exact[total] += weight << 15
            return
        for dist_total, dist_weight in dist_weights.items():
            exact[total + dist_total] += weight * dist_weight

    for entry in litlen_entries:
        kind = entry & 3
        if kind == 0:
            add((entry >> 15) & 0xF, 1 << 7, (entry >> 2) & 0x1FF > END_OF_BLOCK)
        elif kind == 1:
            add((entry >> 21) & 0xF, 1 << 7, False)
        elif kind == 2:
            for slot in range(4):
                value = (entry >> (2 + 13 * slot)) & 0x1FFF
                if value >> 10 and value & 0x1FF != 511:
                    add(8 + (value >> 10), 1 << 5, value & 0x1FF > END_OF_BLOCK)
    for symbol, length in enumerate(litlen_lengths[:286]):
        if length >= 11:
            add(length + litlen_extra(symbol), 1 << (15 - length), symbol > END_OF_BLOCK)
    return {total: weight >> 14 for total, weight in exact.items() if weight >> 14}


def convolve(first, second):
    out = collections.Counter()
    for a, weight_a in first.items():
        for b, weight_b in second.items():
            if a + b <= PLACEMENT_LIMIT:
                out[a + b] += weight_a * weight_b
    return {total: weight >> 16 for total, weight in out.items()}


def boundary_sums(links, depth):
    """[Pr(S_1 = x), ..., Pr(S_depth = x)], S_k the length of k links."""
    sums = [{t: w for t, w in links.items() if t <= PLACEMENT_LIMIT}]
    while len(sums) < depth:
        sums.append(convolve(sums[-1], links))
    return sums


def most_likely(score, count, exclude=()):
    ranked = sorted((item for item in score.items() if item[0] not in exclude),
                    key=lambda item: (-item[1], item[0]))
    return [offset for offset, _ in ranked[:count]]


def summed(tables):
    score = collections.Counter()
    for table in tables:
        score.update(table)
    return score


def expected_links(links, offsets):
    """Expected chain links from candidate 0 with candidates at offsets."""
    reach = {0: ONE}
    for offset in sorted(offsets):
        reach[offset] = sum(weight * links.get(offset - start, 0)
                            for start, weight in reach.items()) >> 16
    return sum(reach.values())


# Policies
def offsets_a(links):
    """Boundaries two to six links ahead, most likely first."""
    return most_likely(summed(boundary_sums(links, 6)[1:]), PLACEMENT_LIMIT)


def offsets_b(links):
    """The most likely lengths of one link and of two links."""
    return sorted(most_likely(summed(boundary_sums(links, 2)), CANDIDATES - 1))


def offsets_c(links):
    """Greedy placement for the longest expected chain from candidate 0."""
    chosen = []
    for _ in range(CANDIDATES - 1):
        best, best_value = None, -1
        for offset in range(1, PLACEMENT_LIMIT + 1):
            if offset in chosen:
                continue
            value = expected_links(links, chosen + [offset])
            if value > best_value:
                best, best_value = offset, value
        chosen.append(best)
    return sorted(chosen)
