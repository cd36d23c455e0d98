#!/usr/bin/env python3
import argparse
import bisect
import hashlib
import json
import re
import struct
import sys
import time
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import deflate_writer as dw  # noqa: E402

# VERDICTS
ZLIB_MESSAGES = {
    "invalid block type": "BAD_BLOCK_TYPE",
    "invalid stored block lengths": "BAD_STORED_LEN",
    "too many length or distance symbols": "TOO_MANY_SYMBOLS",
    "invalid code lengths set": "BAD_CL_SET",
    "invalid bit length repeat": "BAD_REPEAT",
    "invalid literal/lengths set": "BAD_LITLEN_SET",
    "invalid distances set": "BAD_DIST_SET",
    "invalid code -- missing end-of-block": "MISSING_EOB",
    "invalid literal/length code": "BAD_LITLEN_CODE",
    "invalid distance code": "BAD_DIST_CODE",
    "invalid distance too far back": "DIST_TOO_FAR",
    "incorrect header check": "BAD_HEADER_CHECK",
    "unknown compression method": "BAD_METHOD",
    "invalid window size": "BAD_WINDOW",
    "incorrect data check": "BAD_DATA_CHECK",
    "incorrect length check": "BAD_LENGTH_CHECK",
    "unknown header flags set": "BAD_GZIP_FLAGS",
    "header crc mismatch": "BAD_HEADER_CRC",
}
Z_NEED_DICT = 2
FORMAT_VERDICTS = [
    "OK", "BAD_BLOCK_TYPE", "BAD_STORED_LEN", "TOO_MANY_SYMBOLS", "BAD_CL_SET",
    "BAD_REPEAT", "BAD_LITLEN_SET", "BAD_DIST_SET", "MISSING_EOB",
    "BAD_LITLEN_CODE", "BAD_DIST_CODE", "DIST_TOO_FAR", "BAD_HEADER_CHECK",
    "BAD_METHOD", "BAD_WINDOW", "NEED_DICT", "BAD_DATA_CHECK",
    "BAD_LENGTH_CHECK", "BAD_GZIP_FLAGS", "BAD_HEADER_CRC", "TRUNCATED",
]
HEADER_VERDICTS = {"BAD_HEADER_CHECK", "BAD_METHOD", "BAD_WINDOW", "NEED_DICT",
                   "BAD_GZIP_FLAGS", "BAD_HEADER_CRC"}
TRAILER_VERDICTS = {"BAD_DATA_CHECK", "BAD_LENGTH_CHECK"}
WBITS = {"raw": -15, "zlib": 15, "gzip": 31}
GROUPS = ("storage", "crafted", "malformed")

MIN_STORAGE_RATIO = 2.0
CI_MAX_COMPRESSED = 400 * 1024
MANIFEST_COLUMNS = ["name", "group", "wrapper", "file", "verdict",
                    "original_bytes", "compressed_bytes", "note"]


class CorpusError(Exception):
    pass


# RANDOM NUMBERS
class Rng:
    """SplitMix64, so the corpus does not depend on the Python release."""

    MASK = (1 << 64) - 1

    def __init__(self, seed):
        self.state = seed & self.MASK

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & self.MASK
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & self.MASK
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & self.MASK
        return z ^ (z >> 31)

    def below(self, n):
        return self.next() % n

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def unit(self):
        return (self.next() >> 11) * (1.0 / (1 << 53))

    def chance(self, p):
        return self.unit() < p

    def pick(self, items):
        return items[self.below(len(items))]

    def bytes(self, n):
        words = (n + 7) // 8
        return struct.pack(f"<{words}Q", *(self.next() for _ in range(words)))[:n]

    def child(self):
        return Rng(self.next())


class Zipf:
    def __init__(self, size, exponent):
        total = 0.0
        self.cumulative = []
        for rank in range(size):
            total += 1.0 / (rank + 1) ** exponent
            self.cumulative.append(total)
        self.total = total

    def sample(self, rng):
        return bisect.bisect_right(self.cumulative, rng.unit() * self.total)


def weighted(rng, weights):
    keys = sorted(weights)
    point = rng.unit() * sum(weights[k] for k in keys)
    for key in keys:
        point -= weights[key]
        if point < 0:
            return key
    return keys[-1]


# STORAGE-LIKE DATA
ONSETS = ["", "b", "c", "d", "f", "g", "h", "j", "k", "l", "m", "n", "p", "r",
          "s", "t", "v", "w", "y", "z", "br", "ch", "cl", "dr", "fl", "gr",
          "pl", "pr", "sh", "sl", "sp", "st", "th", "tr", "wh"]
VOWELS = ["a", "e", "i", "o", "u", "a", "e", "i", "o", "ai", "ea", "ee", "ie",
          "oa", "oo", "ou", "y"]
CODAS = ["", "", "", "n", "r", "s", "t", "l", "d", "m", "nd", "nt", "ng", "st",
         "ck", "rt", "ll", "ss", "sh", "th", "x"]


def make_vocabulary(rng, size, syllable_weights):
    seen = set()
    words = []
    while len(words) < size:
        syllables = 1 + weighted(rng, {i: w for i, w in enumerate(syllable_weights)})
        word = "".join(rng.pick(ONSETS) + rng.pick(VOWELS) + rng.pick(CODAS)
                       for _ in range(syllables))
        if word not in seen:
            seen.add(word)
            words.append((len(word) + 3.0 * rng.unit(), word))
    words.sort()
    return [word for _, word in words]


class Source:
    """Buffered producer of one kind of data, cut to any size."""

    def __init__(self):
        self.buffer = bytearray()

    def take(self, size):
        while len(self.buffer) < size:
            self.buffer += self.produce()
        chunk = bytes(self.buffer[:size])
        del self.buffer[:size]
        return chunk

    def produce(self):
        raise NotImplementedError


class TextSource(Source):
    def __init__(self, rng, params):
        super().__init__()
        self.rng = rng
        self.params = params
        self.words = make_vocabulary(rng, params["vocabulary"], params["syllable_weights"])
        self.zipf = Zipf(len(self.words), params["zipf_exponent"])
        self.successors = {}
        self.previous = None

    def word(self):
        rng, params = self.rng, self.params
        if self.previous is not None and rng.chance(params["phrase_chance"]):
            followers = self.successors.get(self.previous)
            if followers is None:
                followers = [self.zipf.sample(rng) for _ in range(params["successors"])]
                self.successors[self.previous] = followers
            rank = followers[min(int(rng.unit() ** 2 * len(followers)), len(followers) - 1)]
        else:
            rank = self.zipf.sample(rng)
        self.previous = rank
        return self.words[rank]

    def sentence(self):
        rng, params = self.rng, self.params
        count = rng.between(*params["sentence_words"])
        words = []
        for index in range(count):
            if rng.chance(params["number_chance"]):
                word = str(rng.below(10 ** rng.between(1, 4)))
            else:
                word = self.word()
            if index == 0:
                word = word.capitalize()
            if index < count - 1 and rng.chance(params["comma_chance"]):
                word += ","
            words.append(word)
        return " ".join(words) + weighted(rng, params["sentence_ends"])

    def produce(self):
        rng, width = self.rng, self.params["line_width"]
        sentences = [self.sentence() for _ in range(rng.between(*self.params["paragraph_sentences"]))]
        lines, line = [], ""
        for word in " ".join(sentences).split(" "):
            if line and len(line) + 1 + len(word) > width:
                lines.append(line)
                line = word
            else:
                line = f"{line} {word}" if line else word
        lines.append(line)
        return ("\n".join(lines) + "\n\n").encode()


def timestamp(milliseconds):
    seconds, millis = divmod(milliseconds, 1000)
    return time.strftime("%Y-%m-%dT%H:%M:%S", time.gmtime(seconds)) + f".{millis:03d}Z"


class LogSource(Source):
    SERVICES = ["blkd", "cached", "replicad", "scrubd", "netd", "snapd"]
    LEVELS = {"INFO": 70, "DEBUG": 20, "WARN": 8, "ERROR": 2}
    OPERATIONS = ["read", "write", "unmap", "flush", "verify"]

    def __init__(self, rng, params):
        super().__init__()
        self.rng = rng
        self.params = params
        self.clock = params["start_time"] * 1000
        self.hosts = [f"node-{i:02d}" for i in range(params["hosts"])]
        self.pids = {(h, s): rng.between(300, 32000) for h in self.hosts for s in self.SERVICES}
        self.users = make_vocabulary(rng, params["users"], [40, 50, 10])
        self.counters = {h: [0, 0, 0, 0] for h in self.hosts}
        self.sequence = rng.between(0, 1 << 20)

    def produce(self):
        rng = self.rng
        self.clock += rng.between(*self.params["interval_ms"])
        self.sequence += 1
        host = self.hosts[min(int(rng.unit() ** 2 * len(self.hosts)), len(self.hosts) - 1)]
        service = rng.pick(self.SERVICES)
        level = weighted(rng, self.LEVELS)
        prefix = f"{timestamp(self.clock)} {host} {service}[{self.pids[(host, service)]}]: {level:<5} "
        kind = rng.below(6)
        lun = rng.below(self.params["luns"])
        if kind <= 1:
            blocks = 8 << rng.below(6)
            body = (f"io done op={rng.pick(self.OPERATIONS)} lun={lun} "
                    f"lba=0x{rng.below(1 << 34):010x} blocks={blocks} "
                    f"lat_us={int(40 + 3000 * rng.unit() ** 4)} qd={rng.between(1, 32)} "
                    f"seq={self.sequence}")
        elif kind == 2:
            body = (f"cache flush dirty={rng.below(5000)} clean={rng.below(90000)} "
                    f"took_ms={rng.below(400)}")
        elif kind == 3:
            body = (f"retry lun={lun} op={rng.pick(self.OPERATIONS)} attempt={rng.between(1, 5)} "
                    f"status=0x{rng.pick([0x0002, 0x0008, 0x0028, 0x0b00]):04x} "
                    f"sense={rng.below(16):x}/{rng.below(256):02x}")
        elif kind == 4:
            body = (f"session {rng.next() & 0xFFFFFFFF:08x} "
                    f"login from 10.{rng.below(4)}.{rng.below(256)}.{rng.below(256)} "
                    f"user={rng.pick(self.users)}")
        else:
            counters = self.counters[host]
            for index in range(4):
                counters[index] += rng.below(1 << (10 + 4 * index))
            body = (f"stats reads={counters[0]} writes={counters[1]} "
                    f"bytes_read={counters[2]} bytes_written={counters[3]}")
        return (prefix + body + "\n").encode()


class CsvSource(Source):
    STATUSES = {"shipped": 60, "pending": 20, "returned": 6, "cancelled": 4, "open": 10}

    def __init__(self, rng, params):
        super().__init__()
        self.rng = rng
        self.params = params
        names = make_vocabulary(rng, params["names"], [20, 60, 20])
        self.names = [name.capitalize() for name in names]
        self.name_zipf = Zipf(len(self.names), 1.0)
        self.cities = [c.capitalize() for c in make_vocabulary(rng, params["cities"], [10, 50, 40])]
        self.city_zipf = Zipf(len(self.cities), 1.2)
        self.skus = [(f"{rng.pick('ABCDEFGHJKLMNPRSTUVWXYZ')}{rng.pick('ABCDEFGHJKLMNPRSTUVWXYZ')}-"
                      f"{rng.below(10000):04d}", rng.between(99, 250000)) for _ in range(params["skus"])]
        self.sku_zipf = Zipf(len(self.skus), 0.9)
        self.record = rng.between(1, 100000)
        self.clock = params["start_time"]
        self.started = False

    def produce(self):
        rng = self.rng
        if not self.started:
            self.started = True
            return b"id,date,customer,city,sku,quantity,unit_price,total,status\n"
        self.record += 1 if rng.chance(0.9) else rng.between(2, 9)
        self.clock += rng.below(self.params["seconds_between"])
        sku, price = self.skus[self.sku_zipf.sample(rng)]
        quantity = 1 + int(rng.unit() ** 3 * 40)
        customer = f"{self.names[self.name_zipf.sample(rng)]} {self.names[self.name_zipf.sample(rng)]}"
        line = (f"{self.record},{time.strftime('%Y-%m-%d', time.gmtime(self.clock))},"
                f"{customer},{self.cities[self.city_zipf.sample(rng)]},{sku},{quantity},"
                f"{price // 100}.{price % 100:02d},{price * quantity // 100}.{price * quantity % 100:02d},"
                f"{weighted(rng, self.STATUSES)}\n")
        return line.encode()


class TableSource(Source):
    RECORD = struct.Struct("<IIHHhHffQ")  # 32 bytes

    def __init__(self, rng, params):
        super().__init__()
        self.rng = rng
        self.params = params
        self.identifier = rng.below(1 << 20)
        self.clock = params["start_time"]
        self.device_zipf = Zipf(params["devices"], 1.1)
        self.temperatures = [rng.between(180, 420) for _ in range(params["devices"])]
        self.values = [100.0 * rng.unit() for _ in range(params["devices"])]
        self.object = rng.next() & 0xFFFFFFFFFF000000

    def produce(self):
        rng = self.rng
        out = bytearray()
        for _ in range(64):
            self.identifier += 1
            self.clock += rng.between(0, 4)
            device = self.device_zipf.sample(rng)
            self.temperatures[device] += rng.between(-2, 2)
            self.values[device] += rng.unit() - 0.5
            self.object += rng.between(1, 64)
            out += self.RECORD.pack(
                self.identifier, self.clock, device, rng.pick(self.params["flag_values"]),
                self.temperatures[device], int(rng.unit() ** 2 * 1000),
                self.values[device], rng.below(65) / 64.0, self.object)
        return bytes(out)


class RandomSource(Source):
    def __init__(self, rng, params):
        super().__init__()
        self.rng = rng

    def produce(self):
        return self.rng.bytes(4096)


class MixedSource(Source):
    def __init__(self, rng, params, kinds):
        super().__init__()
        self.rng = rng
        self.params = params
        self.sources = {kind: SOURCES[kind](rng.child(), kinds[kind])
                        for kind in sorted(params["weights"])}

    def produce(self):
        kind = weighted(self.rng, self.params["weights"])
        return self.sources[kind].take(self.rng.between(*self.params["segment_bytes"]))


SOURCES = {"text": TextSource, "log": LogSource, "csv": CsvSource,
           "table": TableSource, "random": RandomSource}


def make_source(kind, rng, kinds):
    if kind == "mixed":
        return MixedSource(rng, kinds["mixed"], kinds)
    if kind not in SOURCES:
        raise CorpusError(f"unknown data kind {kind!r}")
    return SOURCES[kind](rng, kinds[kind])


# ZLIB REFERENCE
def zlib_verdict(stream, wrapper):
    """Decode with zlib, all input at once, and name the outcome."""
    decoder = zlib.decompressobj(WBITS[wrapper])
    try:
        output = decoder.decompress(stream)
        output += decoder.flush()
    except zlib.error as error:
        text = str(error)
        found = re.fullmatch(r"Error (-?\d+) while decompressing data(?:: (.*))?", text)
        if not found:
            raise CorpusError(f"unparsed zlib error {text!r}")
        code, message = int(found.group(1)), found.group(2)
        if message is None and code == Z_NEED_DICT:
            return "NEED_DICT", None, text
        if message not in ZLIB_MESSAGES:
            raise CorpusError(f"unmapped zlib error {text!r}")
        return ZLIB_MESSAGES[message], None, text
    if decoder.eof:
        return "OK", output, "stream end"
    return "TRUNCATED", output, "no stream end"


def zlib_prefix(stream, wrapper):
    """Output that zlib has handed out before it stops, one input byte at a time."""
    decoder = zlib.decompressobj(WBITS[wrapper])
    output = bytearray()
    for index in range(len(stream)):
        try:
            output += decoder.decompress(stream[index:index + 1])
        except zlib.error:
            break
        if decoder.eof:
            break
    return bytes(output)


# CRAFTED STREAMS
def length_sweep():
    values = []
    for index, base in enumerate(dw.LENGTH_BASE):
        top = base + (1 << dw.LENGTH_EXTRA[index]) - 1
        top = min(top, 257) if index == 27 else top
        values += [base] if top == base else [base, top]
    return values


def distance_sweep():
    values = []
    for code, base in enumerate(dw.DIST_BASE):
        top = base + (1 << dw.DIST_EXTRA[code]) - 1
        values += [base] if top == base else [base, top]
    return values


class CaseBuilder:
    def __init__(self, case, config):
        self.case = case
        self.wrappers = config["wrappers"]
        kinds, tokenizer = config["kinds"], config["tokenizer"]
        seed = Rng(case["seed"])
        self.text = TextSource(seed.child(), kinds["text"])
        self.random = seed.child()
        self.sizes = seed.child()
        self.tokenizer = tokenizer
        self.writer = dw.DeflateWriter()
        self.shadow = bytearray()
        self.shadow_valid = True
        self.fault_output = None

    def size(self, value):
        if isinstance(value, list):
            return self.sizes.between(*value)
        return value

    def apply(self, tokens):
        for token in tokens:
            if not self.shadow_valid:
                return
            if isinstance(token, int):
                self.shadow.append(token)
            elif isinstance(token, dw.Match) and token.distance <= len(self.shadow):
                start = len(self.shadow) - token.distance
                for offset in range(token.length):
                    self.shadow.append(self.shadow[start + offset])
            else:
                self.shadow_valid = False

    def matched(self, data, item):
        history = bytes(self.shadow[-dw.WINDOW:])
        return dw.tokenize(history + data, start=len(history),
                           max_chain=self.tokenizer["max_chain"],
                           max_length=item.get("max_length", 258),
                           min_distance=item.get("min_distance", 1))

    CONTENT = ("text", "random", "literals", "match", "length", "litlen_symbol",
               "dist_symbol", "bits", "distance_sweep", "symbol_sweep")

    def tokens(self, item):
        keys = [key for key in self.CONTENT if key in item]
        if len(keys) != 1:
            raise CorpusError(f"{self.case['name']}: content {item!r} is not one of {self.CONTENT}")
        key, value = keys[0], item[keys[0]]
        if key == "text":
            tokens = self.matched(self.text.take(self.size(value)), item)
        elif key == "random":
            tokens = self.matched(self.random.bytes(self.size(value)), item)
        elif key == "literals":
            tokens = list(self.text.take(self.size(value)))
        elif key == "match":
            tokens = [dw.Match(*value)] * item.get("repeat", 1)
        elif key == "length":
            tokens = [dw.LengthOnly(value)]
        elif key == "litlen_symbol":
            tokens = [dw.LitLenSymbol(value)]
        elif key == "dist_symbol":
            tokens = [dw.DistSymbol(value)]
        elif key == "bits":
            tokens = [dw.RawBits(*value)]
        elif key == "distance_sweep":
            first, last = value
            tokens = []
            for distance in range(first, last + 1):
                tokens += list(self.text.take(distance + item["lead"]))
                tokens += [dw.Match(item["sweep_length"], distance)] * item["repeat"]
        else:
            if len(self.shadow) < dw.WINDOW:
                raise CorpusError(f"{self.case['name']}: symbol sweep needs {dw.WINDOW} bytes of history")
            lengths, distances = length_sweep(), distance_sweep()
            tokens = list(range(256))
            tokens += [dw.Match(lengths[i % len(lengths)], distances[i % len(distances)])
                       for i in range(max(len(lengths), len(distances)))]
        self.apply(tokens)
        return tokens

    def stored_bytes(self, item):
        if "text" in item:
            data = self.text.take(self.size(item["text"]))
        elif "random" in item:
            data = self.random.bytes(self.size(item["random"]))
        else:
            raise CorpusError(f"{self.case['name']}: stored blocks take text or random data")
        self.apply(list(data))
        return data

    def lengths(self, spec, freqs):
        if spec is None:
            return None
        if "runs" in spec:
            return [length for length, count in spec["runs"] for _ in range(count)]
        if "counts" in spec:
            counts = {int(k): v for k, v in spec["counts"].items()}
            pinned = {int(k): v for k, v in spec.get("pin", {}).items()}
            return dw.ranked_lengths(freqs, counts, pinned)
        raise CorpusError(f"{self.case['name']}: unknown length set {spec!r}")

    def block(self, spec, final):
        kind = spec["type"]
        end = spec.get("end", True)
        if spec.get("fault") == "header" and self.fault_output is None:
            self.fault_output = len(self.writer.output)
        if kind == "stored":
            data = b"".join(self.stored_bytes(item) for item in spec.get("content", []))
            self.writer.stored(data, final, spec.get("length"), spec.get("nlength"), spec.get("pad", 0))
        elif kind == "fixed":
            tokens = [t for item in spec.get("content", []) for t in self.tokens(item)]
            self.writer.fixed(tokens, final, end)
        elif kind == "dynamic":
            tokens = [t for item in spec.get("content", []) for t in self.tokens(item)]
            litlen_freq, dist_freq = dw.symbol_frequencies(tokens)
            facts = self.writer.dynamic(
                tokens, final, end,
                litlen_lengths=self.lengths(spec.get("litlen"), litlen_freq),
                dist_lengths=self.lengths(spec.get("dist"), dist_freq),
                hlit=spec.get("hlit"), hdist=spec.get("hdist"),
                cl_lengths=spec.get("cl_lengths"), cl_prefix=spec.get("cl_prefix", ()),
                zero_run_overrun=spec.get("zero_run_overrun", 0),
                split=spec.get("split", True), stop=spec.get("stop"))
            if spec.get("require_cross") and not facts["crosses"]:
                raise CorpusError(f"{self.case['name']}: no repeat crosses the lit/len and distance lengths")
            for key, wanted in spec.get("require", {}).items():
                if facts.get(key) != wanted:
                    raise CorpusError(f"{self.case['name']}: header {key} is {facts.get(key)}, not {wanted}")
            if spec.get("stop"):
                self.shadow_valid = False
        elif kind == "reserved":
            self.writer.reserved(final)
        else:
            raise CorpusError(f"{self.case['name']}: unknown block type {kind!r}")

    def build(self):
        case = self.case
        blocks = case["blocks"]
        for spec in blocks:
            repeat = spec.get("repeat", 1)
            for copy in range(repeat):
                final = spec.get("final", False) and copy == repeat - 1
                self.block(spec, final)
        deflate = self.writer.finish()
        output = bytes(self.writer.output)
        if self.shadow_valid and not self.writer.faulted and output != bytes(self.shadow):
            raise CorpusError(f"{case['name']}: writer output differs from the token trace")
        if self.fault_output is not None:
            self.good_output = self.fault_output
        elif self.writer.faulted:
            self.good_output = len(output)
        else:
            self.good_output = None

        wrapper = case["wrapper"]
        damage = case.get("trailer", {})
        if wrapper == "zlib":
            options = {**self.wrappers["zlib"], **case.get("zlib", {})}
            header = dw.zlib_header(options["cmf"], options["level"],
                                    options.get("dictionary_id"), options["check"])
            trailer = dw.zlib_trailer(output, damage.get("check_xor", 0))
        elif wrapper == "gzip":
            options = {**self.wrappers["gzip"], **case.get("gzip", {})}
            extra = options.get("extra")
            header = dw.gzip_header(
                magic=options["magic"], method=options["method"], text=options.get("text", False),
                extra=bytes.fromhex(extra) if extra is not None else None,
                name=options["name"].encode() if "name" in options else None,
                comment=options["comment"].encode() if "comment" in options else None,
                header_crc=options.get("header_crc", False),
                header_crc_xor=options.get("header_crc_xor", 0),
                reserved=options.get("reserved", 0), mtime=options["mtime"],
                xfl=options["xfl"], os_code=options["os"])
            trailer = dw.gzip_trailer(output, damage.get("check_xor", 0), damage.get("size_add", 0))
        else:
            header, trailer = b"", b""
        stream = header + deflate + trailer
        if "tail" in case:
            stream += self.random.bytes(case["tail"]["random"])

        cut = case.get("cut")
        if cut:
            stream = stream[:self.cut_point(cut, len(header), len(deflate))]
        return stream, output

    def cut_point(self, cut, header_bytes, deflate_bytes):
        where = cut["at"]
        if where == "wrapper_header":
            if not 0 < cut["keep"] < header_bytes:
                raise CorpusError(f"{self.case['name']}: cut outside the wrapper header")
            return cut["keep"]
        if where == "trailer":
            return header_bytes + deflate_bytes + cut["keep"]
        block = self.writer.blocks[cut["block"]]
        if where == "block_header":
            bit = block["start"] + int(cut["fraction"] * (block["header_end"] - block["start"]))
            return header_bytes + bit // 8
        if where == "block_body":
            bit = block["header_end"] + int(cut["fraction"] * (block["end"] - block["header_end"]))
            return header_bytes + bit // 8
        if where == "block_end":
            return header_bytes + (block["end"] + 7) // 8
        raise CorpusError(f"{self.case['name']}: unknown cut {cut!r}")


# CORPUS
FLUSH_MODES = {"full": zlib.Z_FULL_FLUSH, "partial": zlib.Z_PARTIAL_FLUSH}


def compress(data, level, wrapper, mem_level, every=0, mode="full"):
    encoder = zlib.compressobj(level, zlib.DEFLATED, WBITS[wrapper], mem_level)
    if not every:
        return encoder.compress(data) + encoder.flush()
    # A flush ends the block every so many bytes, as a store that writes
    # records of that size does. A partial flush adds an empty fixed block.
    stream = b""
    for start in range(0, len(data), every):
        stream += encoder.compress(data[start:start + every]) + encoder.flush(FLUSH_MODES[mode])
    return stream + encoder.flush()


def storage_streams(config, selected):
    kinds = config["kinds"]
    storage = config["storage"]
    for item in storage["items"]:
        names = [(f"{item['name']}_l{level}_{wrapper}", level, wrapper)
                 for level in storage["levels"] for wrapper in storage["wrappers"]]
        names = [entry for entry in names if selected is None or entry[0] in selected]
        if not names:
            continue
        data = make_source(item["kind"], Rng(item["seed"]), kinds).take(item["bytes"])
        for name, level, wrapper in names:
            stream = compress(data, level, wrapper, storage["mem_level"])
            yield {"name": name, "group": "storage", "wrapper": wrapper, "verdict": "OK",
                   "note": f"{item['kind']} level {level}", "kind": item["kind"],
                   "level": level, "item": item["name"], "good_output": len(data)}, stream, data

    items = {item["name"]: item for item in storage["items"]}
    for flushed in storage.get("flushed", []):
        item = items[flushed["item"]]
        name = f"{item['name']}_l{flushed['level']}_{flushed['wrapper']}_{flushed['mode']}{flushed['every'] // 1024}k"
        if selected is not None and name not in selected:
            continue
        data = make_source(item["kind"], Rng(item["seed"]), kinds).take(item["bytes"])
        stream = compress(data, flushed["level"], flushed["wrapper"], storage["mem_level"],
                          flushed["every"], flushed["mode"])
        yield {"name": name, "group": "storage", "wrapper": flushed["wrapper"], "verdict": "OK",
               "note": f"{item['kind']} level {flushed['level']}, {flushed['mode']} flush every "
                       f"{flushed['every']} bytes",
               "kind": item["kind"], "level": flushed["level"], "item": item["name"],
               "good_output": len(data)}, stream, data


def crafted_streams(config, excluded):
    for case in config["cases"]:
        if case["name"] in excluded:
            continue
        builder = CaseBuilder(case, config)
        stream, output = builder.build()
        entry = dict(case)
        verdict = case["verdict"]
        if verdict in HEADER_VERDICTS:
            entry["good_output"] = 0
        elif verdict in TRAILER_VERDICTS or verdict in ("OK", "TRUNCATED"):
            entry["good_output"] = len(output)
        elif builder.good_output is None:
            raise CorpusError(f"{case['name']}: no block or symbol is marked as the fault")
        else:
            entry["good_output"] = builder.good_output
        yield entry, stream, output


def original_bytes(entry, verdict, zlib_output):
    """Decoded bytes, or for a malformed stream the bytes decoded before it stops."""
    if entry["group"] == "malformed" and verdict == "TRUNCATED" and zlib_output is not None:
        return len(zlib_output)
    return entry["good_output"]


def check_config(config):
    problems = []
    names = set()
    for case in config["cases"]:
        name = case.get("name", "?")
        if name in names:
            problems.append(f"{name}: name used twice")
        names.add(name)
        if case.get("group") not in ("crafted", "malformed"):
            problems.append(f"{name}: group {case.get('group')!r}")
        if case.get("verdict") not in FORMAT_VERDICTS:
            problems.append(f"{name}: unknown verdict {case.get('verdict')!r}")
        elif (case["verdict"] == "OK") != (case["group"] == "crafted"):
            problems.append(f"{name}: verdict {case['verdict']} in group {case['group']}")
        if case.get("wrapper") not in WBITS:
            problems.append(f"{name}: wrapper {case.get('wrapper')!r}")
        if not re.fullmatch(r"[a-z0-9_]+", name):
            problems.append(f"{name}: name is not lower case, digits and underscores")
    for item in config["storage"]["items"]:
        if item["name"] in names:
            problems.append(f"{item['name']}: name used twice")
        names.add(item["name"])
    return problems


def run(config, out, set_name):
    started = time.monotonic()
    if set_name == "ci":
        selected = set(config["ci"]["storage"])
        excluded = set(config["ci"]["exclude_cases"])
    else:
        selected, excluded = None, set()
    problems = check_config(config)
    if problems:
        return problems, None

    out.mkdir(parents=True, exist_ok=True)
    rows, failures = [], []
    entries = list(storage_streams(config, selected)) + list(crafted_streams(config, excluded))
    if selected is not None:
        missing = selected - {entry["name"] for entry, _, _ in entries}
        missing |= excluded - {case["name"] for case in config["cases"]}
        failures += [f"{name}: named in the ci set but not a stream" for name in sorted(missing)]
    digest = hashlib.sha256()
    for entry, stream, expected in entries:
        name = entry["name"]
        verdict, output, message = zlib_verdict(stream, entry["wrapper"])
        if verdict != entry["verdict"]:
            failures.append(f"{name}: zlib says {verdict} ({message}), intended {entry['verdict']}")
        elif verdict == "OK" and output != expected:
            failures.append(f"{name}: zlib output differs from the intended output")
        elif entry["group"] == "malformed":
            prefix = zlib_prefix(stream, entry["wrapper"])
            if (len(prefix) > original_bytes(entry, verdict, output)
                    or prefix != bytes(expected[:len(prefix)])):
                failures.append(f"{name}: zlib output before the fault differs from the good output")
        file_name = f"{name}.bin"
        (out / file_name).write_bytes(stream)
        digest.update(name.encode() + b"\0" + hashlib.sha256(stream).digest())
        rows.append({**entry, "file": file_name,
                     "original_bytes": original_bytes(entry, verdict, output),
                     "compressed_bytes": len(stream)})

    kept = {row["file"] for row in rows}
    for stale in out.glob("*.bin"):
        if stale.name not in kept:
            stale.unlink()
    with open(out / "manifest.tsv", "w") as manifest:
        manifest.write("\t".join(MANIFEST_COLUMNS) + "\n")
        for row in rows:
            manifest.write("\t".join(str(row[column]) for column in MANIFEST_COLUMNS) + "\n")

    failures += check_mix(config, rows, set_name)
    summary = summarize(rows, set_name, digest.hexdigest(), time.monotonic() - started)
    (out / "summary.txt").write_text(summary)
    return failures, summary


# CHECKS AND SUMMARY
def storage_ratio(rows):
    storage = [row for row in rows if row["group"] == "storage"]
    original = sum(row["original_bytes"] for row in storage)
    compressed = sum(row["compressed_bytes"] for row in storage)
    mean = sum(row["original_bytes"] / row["compressed_bytes"] for row in storage) / max(1, len(storage))
    return len(storage), original, compressed, (original / compressed if compressed else 0.0), mean


def check_mix(config, rows, set_name):
    failures = []
    count, original, compressed, ratio, _ = storage_ratio(rows)
    if count == 0 or ratio < MIN_STORAGE_RATIO:
        failures.append(f"storage-like ratio {ratio:.3f} is below {MIN_STORAGE_RATIO}")
    storage = [row for row in rows if row["group"] == "storage"]
    for key, wanted in (("kind", {i["kind"] for i in config["storage"]["items"]}),
                        ("level", set(config["storage"]["levels"])),
                        ("wrapper", set(config["storage"]["wrappers"]))):
        missing = wanted - {row[key] for row in storage}
        if missing:
            failures.append(f"storage-like streams lack {key} {sorted(missing, key=str)}")
    verdicts = {row["verdict"] for row in rows if row["group"] == "malformed"}
    missing = [v for v in FORMAT_VERDICTS if v != "OK" and v not in verdicts]
    if missing:
        failures.append(f"no malformed stream ends in {missing}")
    if set_name == "ci":
        total = sum(row["compressed_bytes"] for row in rows)
        if total > CI_MAX_COMPRESSED:
            failures.append(f"ci set is {total} bytes compressed, over {CI_MAX_COMPRESSED}")
    return failures


def summarize(rows, set_name, digest, seconds):
    lines = [f"set {set_name}, zlib {zlib.ZLIB_RUNTIME_VERSION}, {len(rows)} streams, "
             f"{sum(r['compressed_bytes'] for r in rows)} bytes compressed"]
    for group in GROUPS:
        members = [r for r in rows if r["group"] == group]
        lines.append(f"{group}: {len(members)} streams, {sum(r['original_bytes'] for r in members)} bytes "
                     f"out, {sum(r['compressed_bytes'] for r in members)} bytes in")
    count, original, compressed, ratio, mean = storage_ratio(rows)
    lines.append(f"storage-like ratio {ratio:.3f} total, {mean:.3f} mean of {count} streams")
    lines.append(f"digest {digest}")
    lines.append(f"time {seconds:.1f} s")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Build the Deflate test corpus.")
    parser.add_argument("--out", required=True, type=Path, help="output folder")
    parser.add_argument("--set", required=True, choices=["full", "ci"], dest="set_name")
    parser.add_argument("--config", type=Path,
                        default=Path(__file__).resolve().parent / "corpus.json")
    args = parser.parse_args()

    try:
        config = json.loads(args.config.read_text())
        failures, summary = run(config, args.out, args.set_name)
    except (CorpusError, OSError, ValueError, KeyError, TypeError) as error:
        print(f"corpus: error: {error!r}", file=sys.stderr)
        return 2
    if summary:
        sys.stdout.write(summary)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"corpus {args.set_name}: {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
