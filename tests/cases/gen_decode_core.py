#!/usr/bin/env python3
import argparse
import random
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import deflate_writer as dw  # noqa: E402
from deflate_writer import LengthOnly, LitLenSymbol, DistSymbol, Match, RawBits  # noqa: E402

MANIFEST_COLUMNS = ["name", "case", "file", "intended", "marks", "note"]
LITLEN_SYMBOLS = 286
DIST_SYMBOLS = 30


# CODE SETS
def fill(pinned, size, spare, style="stairs", floor=1):
    """Lengths with the pinned ones, the rest of the code space filled from spare.

    A free node of depth d takes one code of d bits ("single"), or a run of
    codes of d + 1 to 15 bits with two of 15 ("stairs"), which gives every
    long length once.
    """
    lengths = [0] * size
    for symbol, length in pinned.items():
        lengths[symbol] = length
    left = (1 << dw.MAX_BITS) - dw.kraft(lengths)
    if left < 0:
        raise ValueError("pinned lengths over-subscribe the code")
    spare = [s for s in spare if s not in pinned]
    nodes = [depth for depth in range(1, dw.MAX_BITS + 1) if left & (1 << (dw.MAX_BITS - depth))]
    while nodes:
        depth = nodes.pop(0)
        if depth < floor:
            nodes[:0] = [depth + 1, depth + 1]
            continue
        wanted = [depth] if style == "single" or depth == dw.MAX_BITS else \
            list(range(depth + 1, dw.MAX_BITS + 1)) + [dw.MAX_BITS]
        if len(spare) < len(wanted):
            raise ValueError("too few spare symbols to fill the code")
        for length in wanted:
            lengths[spare.pop(0)] = length
    if dw.code_state(lengths) != "complete":
        raise AssertionError("fill left the code incomplete")
    return lengths


def letters(text):
    return [ord(c) for c in text]


def kinds_code():
    """Short literals for LIT entries of three, short lengths and distances for
    PAIR entries, lengths with many extra bits for LEN entries, and every
    other symbol on long codes."""
    pinned = {ord("a"): 3, ord("b"): 3, ord("c"): 3, ord("d"): 4, ord("e"): 4, ord("f"): 5,
              256: 5, 257: 4, 258: 5, 285: 5, 284: 5, 266: 6, 269: 6, 272: 7, 276: 8}
    spare = [270, 259, 275, 260, 280, 261, 282] + letters("ghijklmnopqrstuvwxyz") + \
        letters("ABCDEFGHIJKLMNOPQRSTUVWXYZ0123456789") + list(range(262, 284))
    litlen = fill(pinned, LITLEN_SYMBOLS, spare)
    dist = fill({0: 2, 1: 2, 4: 3, 6: 4, 10: 5}, DIST_SYMBOLS,
                [2, 3, 5, 7, 8, 9, 11, 12, 13, 14, 15, 16, 17, 18] + list(range(19, 30)))
    return litlen, dist


def dense_code():
    """Codes of one to four bits, so that the last 71 bits of an input hold
    many entries."""
    pinned = {ord("a"): 3, ord("b"): 3, ord("c"): 3, ord("d"): 3, 257: 3, 258: 3,
              256: 4, 284: 4, 269: 4}
    litlen = fill(pinned, LITLEN_SYMBOLS, letters("efghijklmnop") + list(range(259, 268)))
    dist = fill({0: 1, 1: 2, 4: 3}, DIST_SYMBOLS, list(range(2, 30)))
    return litlen, dist


def long_code():
    """One short literal, and 10-bit codes for most other symbols, so that
    long entries follow each other."""
    pinned = {ord("a"): 1, 256: 2, 257: 3}
    spare = list(range(258, 286)) + [s for s in range(256) if s != ord("a")]
    litlen = fill(pinned, LITLEN_SYMBOLS, spare, style="single", floor=10)
    dist = fill({0: 1}, DIST_SYMBOLS, list(range(1, 30)))
    return litlen, dist


def abc_code():
    """'a' is 010, 'c' 110000 and 'b' 1100100. Seven bits holding 'a' and the
    first four bits of 'b', followed by two zero bits, read as 'a' and 'c'."""
    pinned = {ord("A"): 3, ord("B"): 3, ord("a"): 3, ord("d"): 3, ord("e"): 3, ord("f"): 3,
              ord("c"): 6, ord("Y"): 7, ord("Z"): 7, ord("b"): 7}
    spare = letters("ghijklmnopqrstuvwxyz") + list(range(256, 286))
    litlen = fill(pinned, LITLEN_SYMBOLS, spare, style="single", floor=7)
    codes = dw.canonical_codes(litlen)
    assert (codes[ord("a")], litlen[ord("a")]) == (0b010, 3)
    assert (codes[ord("c")], litlen[ord("c")]) == (0b110000, 6)
    assert (codes[ord("b")], litlen[ord("b")]) == (0b1100100, 7)
    dist = fill({0: 1}, DIST_SYMBOLS, list(range(1, 30)))
    return litlen, dist


def worst_code():
    """The builder's worst case: 286 codes, the 256 literals on 15 bits, 30
    distance codes."""
    litlen = [15] * 256 + [0] * 30
    short = [1, 2, 3, 4, 5, 6, 7]
    while len(short) < 30:
        longest = max(length for length in short if length < 14)
        short.remove(longest)
        short += [longest + 1, longest + 1]
    litlen[256:286] = sorted(short)
    dist = [4, 4] + [5] * 28
    assert dw.code_state(litlen) == "complete" and dw.code_state(dist) == "complete"
    return litlen, dist


def staircase_distances(order):
    """A distance code of one code each of 1 to 14 bits and two of 15, given
    to the distance symbols in `order`."""
    lengths = [0] * DIST_SYMBOLS
    for length, symbol in zip(list(range(1, 16)) + [15], order):
        lengths[symbol] = length
    return lengths


# TOKENS
class Writer:
    """DeflateWriter with the output length tracked here, so that matches can
    be drawn that reach only into the output."""

    def __init__(self, seed):
        self.deflate = dw.DeflateWriter()
        self.rng = random.Random(seed)
        self.produced = 0
        self.marks = {}

    def literals(self, text):
        items = list(text.encode() if isinstance(text, str) else text)
        self.produced += len(items)
        return items

    def match(self, length, distance):
        assert 3 <= length <= 258 and distance <= min(self.produced, dw.WINDOW)
        self.produced += length
        return [Match(length, distance)]

    def match_284(self, distance):
        """Length 258 as symbol 284 with extra bits 31."""
        code, width, extra = dw.distance_code(distance)
        assert distance <= self.produced
        self.produced += 258
        return [LitLenSymbol(284), RawBits(31, 5), DistSymbol(code), RawBits(extra, width)]

    def random_match(self, litlen, dist, length_symbols=None, dist_symbols=None):
        rng = self.rng
        lsyms = [s for s in (length_symbols or range(257, 286)) if litlen[s]]
        dsyms = [s for s in (dist_symbols or range(DIST_SYMBOLS))
                 if dist[s] and dw.DIST_BASE[s] <= self.produced]
        symbol = rng.choice(lsyms)
        base = dw.LENGTH_BASE[symbol - 257]
        length = 258 if symbol == 285 else base + rng.randrange(1 << dw.LENGTH_EXTRA[symbol - 257])
        length = min(length, 257) if symbol == 284 else length
        code = rng.choice(dsyms)
        top = min(dw.DIST_BASE[code] + (1 << dw.DIST_EXTRA[code]) - 1, self.produced, dw.WINDOW)
        distance = rng.randint(dw.DIST_BASE[code], top)
        return self.match(length, distance)

    def pick_length(self, litlen):
        symbol = self.rng.choice([s for s in range(257, 286) if litlen[s]])
        if symbol == 285:
            return 258
        base = dw.LENGTH_BASE[symbol - 257]
        return min(base + self.rng.randrange(1 << dw.LENGTH_EXTRA[symbol - 257]), 257)

    def random_literals(self, litlen, count, pool=None):
        pool = [s for s in (pool or range(256)) if litlen[s]]
        return self.literals(bytes(self.rng.choice(pool) for _ in range(count)))

    def mixed(self, litlen, dist, count, pool=None, match_share=0.4, **match_args):
        tokens = []
        for _ in range(count):
            if self.produced >= 3 and self.rng.random() < match_share:
                tokens += self.random_match(litlen, dist, **match_args)
            else:
                tokens += self.random_literals(litlen, self.rng.randint(1, 6), pool)
        return tokens

    def stored(self, data, final=False, **args):
        self.deflate.stored(data, final=final, **args)
        self.produced += len(data)

    def fixed(self, tokens, final=False, **args):
        self.deflate.fixed(tokens, final=final, **args)

    def dynamic(self, tokens, litlen, dist, final=False, **args):
        return self.deflate.dynamic(tokens, final=final, litlen_lengths=litlen,
                                    dist_lengths=dist, **args)

    def finish(self):
        return self.deflate.finish()


def fixed_codes():
    return dw.fixed_litlen_lengths(), dw.fixed_dist_lengths()


def text_bytes(rng, size):
    words = [bytes(rng.choice(b"etaoinshrdlucmfwyp") for _ in range(rng.randint(2, 9)))
             for _ in range(300)]
    out = bytearray()
    while len(out) < size:
        out += rng.choice(words) + (b"\n" if rng.random() < 0.1 else b" ")
    return bytes(out[:size])


# STREAMS
def kinds_streams(seed):
    litlen, dist = kinds_code()
    fixed_litlen, fixed_dist = fixed_codes()
    streams = []

    w = Writer(seed)
    pool = letters("abcdef")
    body = w.literals("abcabcdefcab") + w.match(258, 1) + w.match(258, 3)
    body += w.mixed(litlen, dist, 120, pool=pool)
    longs = [s for s in range(256) if litlen[s] >= 10]
    body += w.literals(bytes(longs[:6])) + w.mixed(litlen, dist, 60)
    body += w.match_284(2) + w.mixed(litlen, dist, 40, pool=pool)
    w.dynamic(body, litlen, dist)
    body = w.mixed(fixed_litlen, fixed_dist, 80) + w.match_284(5)
    w.fixed(body, final=True)
    streams.append(("kinds_dynamic_fixed", w, "OK", "LIT of 1 to 3, LEN, PAIR, DIST, EOB and SUB entries"))

    w = Writer(seed + 1)
    body = w.literals("header ") + w.mixed(fixed_litlen, fixed_dist, 30)
    w.fixed(body + [LitLenSymbol(286)], end=False, final=True)
    streams.append(("err_litlen_fixed", w, "BAD_LITLEN_CODE", "fixed symbol 286"))

    w = Writer(seed + 2)
    body = w.literals("header ") + w.mixed(fixed_litlen, fixed_dist, 30)
    w.fixed(body + [LitLenSymbol(287)], end=False, final=True)
    streams.append(("err_litlen_fixed_287", w, "BAD_LITLEN_CODE", "fixed symbol 287"))

    w = Writer(seed + 3)
    body = w.literals("abcd") + w.mixed(fixed_litlen, fixed_dist, 20)
    w.fixed(body + [LengthOnly(4), DistSymbol(30)], end=False, final=True)
    streams.append(("err_dist_fixed", w, "BAD_DIST_CODE", "fixed distance 30"))

    w = Writer(seed + 4)
    w.fixed(w.literals("ab") + [LengthOnly(10), DistSymbol(31)], end=False, final=True)
    streams.append(("err_dist_fixed_31", w, "BAD_DIST_CODE", "fixed distance 31"))

    # The one-code lit/len set holds end-of-block alone, so its block is
    # empty, and the unused half of the code is an ERR entry.
    only_eob = [0] * 257
    only_eob[256] = 1
    w = Writer(seed + 5)
    w.dynamic(w.mixed(litlen, dist, 20, pool=pool), litlen, dist)
    w.dynamic([], only_eob, [0])
    w.dynamic([RawBits(1, 1)], only_eob, [0], end=False, final=True)
    streams.append(("err_litlen_single", w, "BAD_LITLEN_CODE", "unused half of a one-code lit/len set"))

    single = [0] * 30
    single[0] = 1
    w = Writer(seed + 6)
    small = fill({ord("x"): 1, 256: 2, 257: 3, 258: 3}, LITLEN_SYMBOLS, [], style="single")
    body = w.literals("xxxx") + w.match(3, 1) + w.match(4, 1)
    w.dynamic(body + [LengthOnly(3), RawBits(1, 1)], small, single, end=False, final=True)
    streams.append(("err_dist_single", w, "BAD_DIST_CODE", "unused half of a one-code distance set"))

    w = Writer(seed + 7)
    w.dynamic(w.literals("xxx"), small, [0])
    w.dynamic(w.literals("x") + [LengthOnly(4)], small, [0], end=False, final=True)
    streams.append(("err_dist_empty", w, "BAD_DIST_CODE", "a length in a block with no distance codes"))
    return streams


def abc_stream(seed):
    """The D4 case: the input stops with 'a' and four bits of 'b' as its last
    seven bits. Groups of three 3-bit literals (9 bits) move 'a' to bit
    offset 1 of a byte."""
    litlen, dist = abc_code()
    probe = dw.DeflateWriter()
    probe.dynamic([], litlen_lengths=litlen, dist_lengths=dist, stop="lengths")
    data_start = probe.bits.position
    groups = next(g for g in range(12, 20) if (data_start + 9 * g) % 8 == 1)
    w = Writer(seed)
    body = w.literals("ABd" * groups) + w.literals("abfedA") + w.literals("Zcab" * 4)
    body += w.match(3, 2) + w.literals("ABdaab")
    w.dynamic(body, litlen, dist, final=True)
    w.marks["cut"] = (data_start + 9 * groups + 7) // 8
    return [("abc_fit", w, "OK", "seven bits before the cut read as 'a','c' with zeros after them")]


def dense_streams(seed):
    litlen, dist = dense_code()
    pool = letters("abcd")
    runs = {
        "literals": dict(pool=pool, match_share=0.0),
        "pairs": dict(pool=pool, match_share=0.9, length_symbols=[257, 258, 269], dist_symbols=[0, 1, 4]),
        "lengths": dict(pool=pool, match_share=0.9, length_symbols=[284], dist_symbols=[0, 1, 4]),
        "mixed": dict(pool=pool, match_share=0.5, dist_symbols=[0, 1, 4]),
    }
    streams = []
    for index, (label, args) in enumerate(runs.items()):
        w = Writer(seed + index)
        body = w.literals("abcdabcd") + w.mixed(litlen, dist, 60, **args)
        w.dynamic(body, litlen, dist, final=True)
        streams.append((f"tail_{label}", w, "OK", f"dense entries up to the end of the input ({label})"))
    return streams


def totals_streams(seed):
    streams = []
    rng = random.Random(seed)
    history = bytes(rng.randrange(256) for _ in range(dw.WINDOW))

    # Distance totals of 1 to 28 bits: each staircase code puts the lengths
    # 1 to 15 on symbols with 0 to 13 extra bits.
    w = Writer(seed)
    w.stored(history[:20000])
    w.stored(history[20000:])
    orders = [
        list(range(29, 13, -1)),
        [0, 1, 2, 3, 4, 6, 8, 10, 12, 14, 16, 18, 20, 22, 24, 29],
        [3, 5, 7, 9, 11, 13, 15, 17, 19, 21, 23, 25, 27, 28, 29, 26],
    ]
    litlen, _ = kinds_code()
    for order in orders:
        dist = staircase_distances(order)
        body = []
        for symbol in order:
            for _ in range(2):
                top = dw.DIST_BASE[symbol] + (1 << dw.DIST_EXTRA[symbol]) - 1
                body += w.literals("ab") + w.match(w.pick_length(litlen), rng.randint(dw.DIST_BASE[symbol], top))
        body += w.match(258, dw.WINDOW) + w.match_284(dw.WINDOW) + w.literals("c")
        w.dynamic(body, litlen, dist)
    fixed_litlen, fixed_dist = fixed_codes()
    body = w.match(258, dw.WINDOW) + w.match(257, dw.WINDOW - 1) + w.match_284(dw.WINDOW)
    body += w.mixed(fixed_litlen, fixed_dist, 40)
    w.fixed(body, final=True)
    streams.append(("totals_far", w, "OK", "distance totals 1 to 28, distance 32,768 in fixed and dynamic blocks"))

    # Literals and lengths on codes of 1 to 15 bits
    w = Writer(seed + 1)
    spare = [item for pair in zip(range(256, 286), letters("bcdefghijklmnopqrstuvwxyzBCDEFG")) for item in pair]
    litlen = fill({ord("a"): 1}, LITLEN_SYMBOLS, spare)
    dist = fill({0: 1}, DIST_SYMBOLS, list(range(1, 30)))
    body = w.literals("a" * 20)
    for symbol in range(257, 286):
        if litlen[symbol]:
            base = dw.LENGTH_BASE[symbol - 257]
            body += w.match(base + (1 << dw.LENGTH_EXTRA[symbol - 257]) - 1, 1) + w.literals("a")
    body += w.literals(bytes(s for s in range(256) if litlen[s] and s != ord("a")) * 2)
    w.dynamic(body, litlen, dist, final=True)
    streams.append(("totals_litlen", w, "OK", "literal and length codes of 1 to 15 bits"))
    return streams


def sub_streams(seed):
    litlen, dist = long_code()
    longs = [s for s in range(256) if litlen[s] >= 10]
    lengths = [s for s in range(258, 286) if litlen[s] >= 10]
    w = Writer(seed)
    body = w.literals("aaa") + w.match(258, 1) + w.match(258, 100)
    for _ in range(30):
        body += w.literals(bytes(w.rng.choice(longs) for _ in range(w.rng.randint(1, 5))))
        body += w.random_match(litlen, dist, length_symbols=lengths, dist_symbols=range(9, 16))
        body += w.random_match(litlen, dist, length_symbols=lengths)
    w.dynamic(body, litlen, dist, final=True)
    return [("sub_chain", w, "OK", "long literals, long lengths and long distances back to back")]


def block_streams(seed):
    kinds = kinds_code()
    dense = dense_code()
    longs = long_code()
    fixed = fixed_codes()
    w = Writer(seed)
    w.dynamic(w.mixed(*kinds, 20, pool=letters("abcdef")), *kinds)
    w.stored(b"stored after a dynamic block")
    w.fixed(w.mixed(*fixed, 12))
    w.dynamic(w.mixed(*dense, 20, pool=letters("abcd")), *dense)
    w.fixed(w.mixed(*fixed, 5))
    w.stored(b"")
    w.dynamic(w.literals("aaa") + w.mixed(*longs, 10), *longs)
    w.stored(b"stored after a long-code block")
    w.dynamic(w.mixed(*kinds, 10, pool=letters("abcdef")), *kinds)
    w.fixed([])
    w.fixed(w.literals("fixed after fixed"))
    w.dynamic(w.mixed(*dense, 10, pool=letters("abcd")), *dense)
    w.dynamic(w.literals("x"), *kinds)
    w.stored(b"last", final=True)
    streams = [("blocks", w, "OK", "end of block into stored, fixed and dynamic headers")]

    # Fixed, dynamic, fixed: the second fixed block finds the fixed code in
    # the set that the dynamic block did not overwrite.
    w = Writer(seed + 1)
    w.fixed(w.mixed(*fixed, 40))
    w.dynamic(w.mixed(*kinds, 40, pool=letters("abcdef")), *kinds)
    w.fixed(w.mixed(*fixed, 40), final=True)
    streams.append(("fixed_reuse", w, "OK", "fixed, dynamic, fixed"))
    return streams


def plain_dynamic(w, tokens, litlen, dist, cl_lengths, final=False):
    """A dynamic block whose code lengths go out one symbol each, without repeats."""
    d = w.deflate
    hclen = max(4, max(i + 1 for i, s in enumerate(dw.CL_ORDER) if cl_lengths[s]))
    d._begin("dynamic", final, 2)
    d.bits.write(len(litlen) - 257, 5)
    d.bits.write(len(dist) - 1, 5)
    d.bits.write(hclen - 4, 4)
    for symbol in dw.CL_ORDER[:hclen]:
        d.bits.write(cl_lengths[symbol], 3)
    codes = dw.canonical_codes(cl_lengths)
    for length in litlen + dist:
        d.bits.write_code(codes[length], cl_lengths[length])
    header_end = d.bits.position
    body = list(tokens) + [LitLenSymbol(dw.END_OF_BLOCK)]
    d._write_tokens(body, dw.canonical_codes(litlen), litlen, dw.canonical_codes(dist), dist)
    d._close(header_end)


def header_streams(seed):
    rng = random.Random(seed)
    w = Writer(seed)
    worst_litlen, worst_dist = worst_code()
    w.dynamic(w.literals(bytes(rng.randrange(256) for _ in range(30))), worst_litlen, worst_dist)
    # Zeros from lit/len symbol 258 to distance symbol 4 go out as one
    # repeat across the end of the lit/len lengths.
    crossing = fill({ord("a"): 2, ord("b"): 2, 256: 2, 257: 3}, LITLEN_SYMBOLS, letters("cdefghijklmnopq"))
    far = fill({5: 1, 6: 1}, DIST_SYMBOLS, [])
    body = w.literals("abcdefgh") + w.match(3, 7) + w.match(3, 12) + w.literals("ab")
    facts = w.dynamic(body, crossing, far, hlit=29, split=False)
    assert facts["crosses"], "no repeat across the end of the lit/len lengths"
    dense = dense_code()
    w.dynamic(w.mixed(*dense, 10, pool=letters("abcd")), *dense, hlit=29, hdist=29, final=True)
    streams = [("headers", w, "OK", "worst code set, a repeat across the lit/len end, HLIT 286 and HDIST 30")]

    # The latest tables after a header's last bit: 316 code lengths without
    # repeats, most in one bit, so the whole header arrives within 8 cycles.
    w = Writer(seed + 1)
    litlen = [8] * 254 + [9] * 4 + [0] * 28
    dist = [4, 4] + [5] * 28
    cl_lengths = [0] * 19
    cl_lengths[8], cl_lengths[0], cl_lengths[5], cl_lengths[9], cl_lengths[4] = 1, 2, 3, 4, 4
    body = w.literals("latest tables ") + w.match(3, 5) + w.literals("after the header")
    plain_dynamic(w, body, litlen, dist, cl_lengths, final=True)
    streams.append(("header_latency", w, "OK", "316 code lengths without repeats, 254 of them in one bit"))
    return streams


def error_streams(seed):
    kinds = kinds_code()
    fixed = fixed_codes()
    dense = dense_code()
    lit, dist = kinds
    pool = letters("abcdef")
    streams = []

    def prelude(seed_offset):
        w = Writer(seed + seed_offset)
        w.dynamic(w.mixed(lit, dist, 12, pool=pool), lit, dist)
        return w

    w = prelude(1)
    w.deflate.reserved(final=True)
    streams.append(("err_block_type", w, "BAD_BLOCK_TYPE", "block type 3 after a dynamic block"))

    w = prelude(2)
    w.stored(b"abc", length=3, inverse=3, final=True)
    streams.append(("err_stored_len", w, "BAD_STORED_LEN", "NLEN not the complement of LEN"))

    w = prelude(3)
    w.dynamic([], lit + [0], dist, hlit=30, stop="cl_lengths", cl_lengths=[1] + [0] * 18)
    streams.append(("err_too_many_hlit", w, "TOO_MANY_SYMBOLS",
                    "HLIT of 287 codes, before a one-code code length code"))

    w = prelude(4)
    w.dynamic([], lit, dist + [0], hdist=30, stop="cl_lengths")
    streams.append(("err_too_many_hdist", w, "TOO_MANY_SYMBOLS", "HDIST of 31 codes"))

    w = prelude(5)
    w.dynamic([], lit, dist, cl_lengths=[1, 1, 1] + [0] * 16, stop="cl_lengths")
    streams.append(("err_cl_over", w, "BAD_CL_SET", "over-subscribed code length code"))

    w = prelude(6)
    w.dynamic([], lit, dist, cl_lengths=[0] * 8 + [1] + [0] * 10, stop="cl_lengths")
    streams.append(("err_cl_single", w, "BAD_CL_SET", "code length code of one code"))

    w = prelude(7)
    w.dynamic([], lit, dist, cl_lengths=[2, 2, 2] + [0] * 16, stop="cl_lengths")
    streams.append(("err_cl_incomplete", w, "BAD_CL_SET", "incomplete code length code"))

    # With no code length code every length reads as 0 from one bit, as in
    # zlib, and symbol 256 then has no code.
    w = prelude(8)
    w.deflate._begin("dynamic", True, 2)
    w.deflate.bits.write(0, 5 + 5 + 4 + 4 * 3)
    for _ in range(40):
        w.deflate.bits.write(0, 8)
    streams.append(("err_cl_empty", w, "MISSING_EOB", "empty code length code reads zeros"))

    w = prelude(9)
    w.dynamic([], lit, dist, cl_prefix=[(16, 1)], stop="lengths")
    streams.append(("err_repeat_first", w, "BAD_REPEAT", "repeat code 16 first"))

    w = prelude(10)
    w.dynamic([], *dense, hdist=29, zero_run_overrun=4, stop="lengths")
    streams.append(("err_repeat_past", w, "BAD_REPEAT", "zero run past HLIT + HDIST"))

    w = prelude(11)
    no_eob = list(lit)
    no_eob[256] = 0
    no_eob[ord("a")] = 1
    w.dynamic([], no_eob, dist, stop="lengths")
    streams.append(("err_missing_eob", w, "MISSING_EOB", "no code for 256, also an over-subscribed set"))

    w = prelude(12)
    over = list(lit)
    over[ord("z")] = 2
    bad_dist = list(dist)
    bad_dist[29] = 1
    w.dynamic([], over, bad_dist, stop="lengths")
    streams.append(("err_litlen_over", w, "BAD_LITLEN_SET", "over-subscribed lit/len set, also a bad distance set"))

    w = prelude(13)
    short = list(lit)
    short[ord("a")] = 0
    w.dynamic([], short, dist, stop="lengths")
    streams.append(("err_litlen_incomplete", w, "BAD_LITLEN_SET", "incomplete lit/len set"))

    w = prelude(14)
    w.dynamic([], lit, bad_dist, stop="lengths")
    streams.append(("err_dist_over", w, "BAD_DIST_SET", "over-subscribed distance set"))

    w = prelude(15)
    two = [0] * 30
    two[0] = 1
    two[1] = 2
    w.dynamic([], lit, two, stop="lengths")
    streams.append(("err_dist_incomplete", w, "BAD_DIST_SET", "incomplete distance set of two codes"))

    w = Writer(seed + 16)
    w.fixed(w.literals("ab") + [Match(3, 3)] + w.literals("c") + [LitLenSymbol(286)], end=False, final=True)
    streams.append(("err_far_first", w, "DIST_TOO_FAR", "distance past the output, then symbol 286"))

    w = Writer(seed + 17)
    w.stored(bytes(range(256)) * 8)
    body = w.mixed(*fixed, 30) + [Match(10, dw.WINDOW)]
    w.fixed(body, final=True)
    streams.append(("err_far_32k", w, "DIST_TOO_FAR", "distance 32,768 after 2,048 bytes and more"))

    w = Writer(seed + 18)
    body = w.literals("abcdef") + w.match(5, 6) + [LitLenSymbol(286)]
    w.fixed(body, end=False, final=True)
    streams.append(("err_after_match", w, "BAD_LITLEN_CODE", "symbol 286 right after a match"))

    w = Writer(seed + 19)
    body = w.literals("ab") + [Match(3, 9), LitLenSymbol(286)]
    w.fixed(body, end=False, final=True)
    streams.append(("err_far_then_err", w, "DIST_TOO_FAR", "symbol 286 right after a match too far back"))

    w = Writer(seed + 20)
    w.fixed(w.literals("abcdefgh") + [LengthOnly(3), DistSymbol(31), LitLenSymbol(286)], end=False)
    streams.append(("err_dist_code_first", w, "BAD_DIST_CODE", "distance code 31, then symbol 286"))

    w = Writer(seed + 21)
    w.dynamic(w.mixed(lit, dist, 12, pool=pool), lit, dist)
    w.deflate.reserved()
    w.fixed([LitLenSymbol(286)], end=False, final=True)
    streams.append(("err_type_not_final", w, "BAD_BLOCK_TYPE", "block type 3 in a block that is not final"))
    return streams


def zlib_streams(seed):
    rng = random.Random(seed)
    text = text_bytes(rng, 24000)
    binary = bytes(rng.choice(b"\x00\x01\x02\x03\xff\x10") if rng.random() < 0.7 else rng.randrange(256)
                   for _ in range(12000))
    streams = []
    for name, data, level, strategy in [
        ("zlib_text_1", text, 1, zlib.Z_DEFAULT_STRATEGY),
        ("zlib_text_6", text, 6, zlib.Z_DEFAULT_STRATEGY),
        ("zlib_text_9", text, 9, zlib.Z_DEFAULT_STRATEGY),
        ("zlib_binary_6", binary, 6, zlib.Z_DEFAULT_STRATEGY),
        ("zlib_fixed", text[:8000], 6, zlib.Z_FIXED),
        ("zlib_rle", binary, 6, zlib.Z_RLE),
        ("zlib_huffman", text[:6000], 6, zlib.Z_HUFFMAN_ONLY),
    ]:
        packer = zlib.compressobj(level, zlib.DEFLATED, -15, 8, strategy)
        streams.append((name, packer.compress(data) + packer.flush(), "OK", f"zlib level {level}"))
    return streams


CASES = {
    "kinds": kinds_streams,
    "abc": abc_stream,
    "tail": dense_streams,
    "totals": totals_streams,
    "sub": sub_streams,
    "blocks": block_streams,
    "headers": header_streams,
    "errors": error_streams,
    "zlib": zlib_streams,
}


def main():
    parser = argparse.ArgumentParser(description="Deflate streams for the decode core testbench")
    parser.add_argument("--out", required=True, help="folder for the streams and manifest.tsv")
    parser.add_argument("--seed", type=int, default=1951)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rows = []
    for number, (case, make) in enumerate(CASES.items()):
        for name, stream, intended, note in make(args.seed + 100 * number):
            marks = ""
            if isinstance(stream, Writer):
                marks = " ".join(f"{key}={value}" for key, value in stream.marks.items())
                stream = stream.finish()
            (out / f"{name}.bin").write_bytes(stream)
            rows.append([name, case, f"{name}.bin", intended, marks or "-", note])
    with open(out / "manifest.tsv", "w") as manifest:
        manifest.write("\t".join(MANIFEST_COLUMNS) + "\n")
        for row in rows:
            manifest.write("\t".join(str(item) for item in row) + "\n")
    print(f"{len(rows)} streams in {out}")


if __name__ == "__main__":
    main()
