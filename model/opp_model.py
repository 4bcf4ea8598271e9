#!/usr/bin/env python3
# ==========================================================================
# opp_model.py
# Reference model of the Sunstone-OPP parser slice
# ==========================================================================
"""Reference model of the Sunstone-OPP parser slice.

Usage:

    opp_model.py --cands CANDS.hex --prices PRICES.hex [--prices MORE.hex]
                 [--use 0,1,...] [--out SEQS.hex]

CANDS.hex holds one transfer a line as 34 hex digits, the 136-bit cand_data
word. Lines starting with // or # are skipped. PRICES.hex holds the 358
entries of one price buffer, one hex value a line, in the order LITP[0..255],
LLT[0..35], MLT[0..43], OFT[0..21]. With several --prices files, --use gives
the price set of each block in turn (the last entry repeats), default 0.

The sequences go to SEQS.hex (or standard output), one 48-bit seq_data word
a line as 12 hex digits. A summary line on standard error gives the number
of transfers, slots (the ideal cycle count), sequences, blocks and whether a
malformed lane was seen.
"""

import argparse
import sys
from dataclasses import dataclass, replace
from typing import List, Optional, Tuple

# --------------------------------------------------------------------------
# Constants
# --------------------------------------------------------------------------
K = 3
SEGMENT = 256
LANES = 4
LITRUN_MAX = (1 << 18) - 1
COST_LIMIT = 1 << 24
START_REPS = (1, 4, 8)

LL_CODES = 36
ML_CODES = 44
OF_CODES = 22
PRICE_ENTRIES = 256 + LL_CODES + ML_CODES + OF_CODES

LL_BITS = [0] * 16 + [1, 1, 1, 1, 2, 2, 3, 3, 4,
                      6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16]
ML_BITS = [0] * 32 + [1, 1, 1, 1, 2, 2, 3, 3, 4, 4, 5, 7]


# --------------------------------------------------------------------------
# Data types
# --------------------------------------------------------------------------
@dataclass(frozen=True)
class Arrival:
    valid: bool = False
    cost: int = 0
    litrun: int = 0
    rep0: int = 0
    rep1: int = 0
    rep2: int = 0
    mlen: int = 0
    link: int = 0


INVALID = Arrival()
BLOCK_START = Arrival(True, 0, 0, *START_REPS, 0, 0)


@dataclass
class Transfer:
    lanes: List[Tuple[int, int]]
    literal: int
    last: bool


@dataclass
class Prices:
    lit: List[int]
    ll: List[int]
    ml: List[int]
    of: List[int]


@dataclass
class Result:
    sequences: List[Tuple[int, int, int, bool]]
    slots: int
    blocks: int
    malformed: bool


# --------------------------------------------------------------------------
# Code prices
# --------------------------------------------------------------------------
def hb(value):
    return value.bit_length() - 1


def ll_code(n):
    if n < 16:
        return n
    if n < 24:
        return 16 + (n - 16) // 2
    if n < 32:
        return 20 + (n - 24) // 4
    if n < 48:
        return 22 + (n - 32) // 8
    if n < 64:
        return 24
    return min(hb(n) + 19, 35)


def ml_code(m):
    if m < 32:
        return m
    if m < 40:
        return 32 + (m - 32) // 2
    if m < 48:
        return 36 + (m - 40) // 4
    if m < 64:
        return 38 + (m - 48) // 8
    if m < 96:
        return 40 + (m - 64) // 16
    if m < 128:
        return 42
    return 43


def ll_price(prices, n):
    code = ll_code(n)
    return prices.ll[code] + 256 * LL_BITS[code]


def ml_price(prices, length):
    code = ml_code(length - 3)
    return prices.ml[code] + 256 * ML_BITS[code]


def of_price(prices, ob):
    return prices.of[hb(ob)] + 256 * hb(ob)


# --------------------------------------------------------------------------
# Pricing and merge
# --------------------------------------------------------------------------
def offset_value(arrival, offset):
    """Offset value and new repeat offsets of a match from this arrival.

    After a literal run of 0, values 1, 2 and 3 stand for rep1, rep2 and
    rep0 - 1, and rep0 is a new offset (RFC 8878, section 3.1.1.5).
    """
    new = (offset + 3, (offset, arrival.rep0, arrival.rep1))
    if arrival.litrun:
        if offset == arrival.rep0:
            return 1, (arrival.rep0, arrival.rep1, arrival.rep2)
        if offset == arrival.rep1:
            return 2, (arrival.rep1, arrival.rep0, arrival.rep2)
        if offset == arrival.rep2:
            return 3, (arrival.rep2, arrival.rep0, arrival.rep1)
        return new
    if offset == arrival.rep1:
        return 1, (arrival.rep1, arrival.rep0, arrival.rep2)
    if offset == arrival.rep2:
        return 2, (arrival.rep2, arrival.rep0, arrival.rep1)
    if offset == arrival.rep0 - 1:
        return 3, (offset, arrival.rep0, arrival.rep1)
    return new


def match_arrival(prices, source, index, offset, length):
    if not source.valid:
        return INVALID
    ob, reps = offset_value(source, offset)
    cost = (source.cost + ll_price(prices, source.litrun)
            + ml_price(prices, length) + of_price(prices, ob))
    return Arrival(True, cost, 0, *reps, length, index)


def literal_arrival(prices, source, index, byte):
    if not source.valid:
        return INVALID
    link = index if source.mlen else source.link
    return replace(source,
                   cost=source.cost + prices.lit[byte],
                   litrun=min(source.litrun + 1, LITRUN_MAX),
                   mlen=0,
                   link=link)


def rank(record, slot):
    if not record.valid:
        return (1, 0, slot)
    return (0, record.cost, slot)


def merge(stored, new, origins=None):
    slots = list(enumerate(stored + new))
    slots.sort(key=lambda item: rank(item[1], item[0]))
    if origins is not None:
        origins[:] = [slot for slot, _ in slots[:K]]
    return [record for _, record in slots[:K]]


# --------------------------------------------------------------------------
# Lane intake
# --------------------------------------------------------------------------
def offered(lane):
    return lane[1] != 0


def malformed(lane):
    offset, length = lane
    return length in (1, 2) or offset == 0


def clamp_lane(lane, position, segment_start, last):
    """Length after the clamp to the segment end, or None when dropped."""
    if malformed(lane) or last:
        return None
    length = min(lane[1], segment_start + SEGMENT - position)
    return length if length >= 3 else None


# --------------------------------------------------------------------------
# Backtrace
# --------------------------------------------------------------------------
def walk(final, start, end, block_end, reads=None):
    """Sequences of the segment start..end, in forward order.

    reads, if given, collects (position, index, goes_on) for every trace
    entry that the walk reads, goes_on telling whether another read follows.
    """
    found = []
    reads = [] if reads is None else reads
    r0 = final[start][0].litrun
    position = end
    entry = final[end][0]
    index = 0

    if entry.mlen == 0:
        if block_end:
            found.append((entry.litrun, 0, 0))
        reads.append((position, index, position - entry.litrun > start))
        position -= entry.litrun
        if position <= start:
            return found[::-1]
        index = entry.link
        entry = final[position][index]

    while True:
        assert entry.mlen, f"literal entry at {position} inside the walk"
        match_start = position - entry.mlen
        reads.append((position, index, match_start != start))
        if match_start == start:
            found.append((r0, entry.mlen, entry.rep0))
            break
        index = entry.link
        before = final[match_start][index]
        if before.mlen:
            found.append((0, entry.mlen, entry.rep0))
            position, entry = match_start, before
            continue
        found.append((before.litrun, entry.mlen, entry.rep0))
        reads.append((match_start, index,
                      match_start - before.litrun > start))
        position = match_start - before.litrun
        if position <= start:
            break
        index = before.link
        entry = final[position][index]

    return found[::-1]


# --------------------------------------------------------------------------
# Forward pass
# --------------------------------------------------------------------------
def parse(transfers: List[Transfer], price_sets: List[Prices],
          block_prices: Optional[List[int]] = None, observer=None) -> Result:
    """observer, if given, is called at every segment close with the final
    lists, the merge slot of every final record, the segment bounds and the
    reads of the walk."""
    block_prices = block_prices or [0]
    result = Result([], 0, 0, False)
    lists = {}
    final = {}
    start = None
    prices = None
    slots = {}

    for position, transfer in enumerate(transfers):
        if start is None:
            select = block_prices[min(result.blocks, len(block_prices) - 1)]
            prices = price_sets[select]
            start = position
            lists = {position: [BLOCK_START] + [INVALID] * (K - 1)}
            final = {position: lists[position]}

        source = final[position]
        lanes = [lane for lane in transfer.lanes if offered(lane)]
        result.slots += max(1, len(lanes))

        for lane in lanes:
            result.malformed |= malformed(lane)
            length = clamp_lane(lane, position, start, transfer.last)
            if length is None:
                continue
            new = [match_arrival(prices, a, i, lane[0], length)
                   for i, a in enumerate(source)]
            target = position + length
            lists[target] = merge(lists.get(target, [INVALID] * K), new)

        new = [literal_arrival(prices, a, i, transfer.literal)
               for i, a in enumerate(source)]
        end = position + 1
        order = []
        final[end] = merge(lists.get(end, [INVALID] * K), new, order)
        assert all(a.cost < COST_LIMIT for a in final[end] if a.valid)
        slots[end] = order

        if end == start + SEGMENT or transfer.last:
            reads = []
            close_segment(result, final, start, end, transfer.last, reads)
            if observer:
                observer(final, slots, start, end, transfer.last, reads)
            if transfer.last:
                result.blocks += 1
                start = None
            else:
                first = replace(final[end][0], cost=0)
                lists = {end: [first] + [INVALID] * (K - 1)}
                final = {end: lists[end]}
                start = end

    return result


def close_segment(result, final, start, end, block_end, reads=None):
    found = walk(final, start, end, block_end, reads)
    for number, (litlen, mlen, offset) in enumerate(found):
        last = block_end and number == len(found) - 1
        result.sequences.append((litlen, mlen, offset, last))


# --------------------------------------------------------------------------
# Word formats
# --------------------------------------------------------------------------
def unpack_transfer(word):
    lanes = []
    for lane in range(LANES):
        field = (word >> (29 * lane)) & ((1 << 29) - 1)
        lanes.append((field & ((1 << 21) - 1), field >> 21))
    return Transfer(lanes, (word >> 116) & 0xFF, bool((word >> 124) & 1))


def pack_transfer(transfer):
    word = 0
    for lane, (offset, length) in enumerate(transfer.lanes):
        word |= (offset | (length << 21)) << (29 * lane)
    word |= transfer.literal << 116
    word |= int(transfer.last) << 124
    return word


def pack_sequence(sequence):
    litlen, mlen, offset, last = sequence
    return litlen | (mlen << 18) | (offset << 26) | (int(last) << 47)


def unpack_sequence(word):
    return (word & LITRUN_MAX, (word >> 18) & 0xFF,
            (word >> 26) & ((1 << 21) - 1), bool(word >> 47))


def prices_from_entries(entries):
    assert len(entries) == PRICE_ENTRIES, "price file needs 358 entries"
    lit = entries[:256]
    ll = entries[256:256 + LL_CODES]
    ml = entries[256 + LL_CODES:256 + LL_CODES + ML_CODES]
    of = entries[256 + LL_CODES + ML_CODES:]
    return Prices(lit, ll, ml, of)


def prices_to_entries(prices):
    return prices.lit + prices.ll + prices.ml + prices.of


# --------------------------------------------------------------------------
# Hex files
# --------------------------------------------------------------------------
def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].split("#")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def write_hex(handle, values, digits):
    for value in values:
        handle.write(f"{value:0{digits}x}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cands", required=True)
    parser.add_argument("--prices", required=True, action="append")
    parser.add_argument("--use", default="0")
    parser.add_argument("--out")
    args = parser.parse_args(argv)

    transfers = [unpack_transfer(word) for word in read_hex(args.cands)]
    price_sets = [prices_from_entries(read_hex(path)) for path in args.prices]
    block_prices = [int(item) for item in args.use.split(",")]
    result = parse(transfers, price_sets, block_prices)

    words = [pack_sequence(sequence) for sequence in result.sequences]
    if args.out:
        with open(args.out, "w") as handle:
            write_hex(handle, words, 12)
    else:
        write_hex(sys.stdout, words, 12)
    print(f"transfers {len(transfers)} slots {result.slots} "
          f"sequences {len(result.sequences)} blocks {result.blocks} "
          f"malformed {int(result.malformed)}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
