#!/usr/bin/env python3
import argparse
import os
import random
import shutil
import subprocess
import sys
import zlib
from pathlib import Path

from deflate_tokens import DIST_TOO_FAR, encode_fixed, inflate

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
RTL = ROOT / 'rtl'

# Error codes of the interface note
OK = 0
BAD_BLOCK_TYPE = 1
BAD_HEADER_CHECK = 12
BAD_METHOD = 13
BAD_WINDOW = 14
NEED_DICT = 15
BAD_DATA_CHECK = 16
BAD_LENGTH_CHECK = 17
BAD_GZIP_FLAGS = 18
BAD_HEADER_CRC = 19
TRUNCATED = 20
OUTPUT_LIMIT = 21
STREAM_FAILED = 32
LINK_ERROR = 33

RAW, ZLIB, GZIP = 0, 1, 2

ZLIB_MESSAGES = {
    'incorrect header check': BAD_HEADER_CHECK,
    'unknown compression method': BAD_METHOD,
    'invalid window size': BAD_WINDOW,
    'incorrect data check': BAD_DATA_CHECK,
    'incorrect length check': BAD_LENGTH_CHECK,
    'unknown header flags set': BAD_GZIP_FLAGS,
    'header crc mismatch': BAD_HEADER_CRC,
    'invalid block type': BAD_BLOCK_TYPE,
    'invalid distance too far back': DIST_TOO_FAR,
}


# SAMPLE DATA
def sample_data(rng, size):
    words = [b'sector', b'volume', b'rebuild', b'parity', b'queue', b'timeout', b'write',
             b'read', b'flush', b'cache', b'error', b'ok', b'retry', b'lane', b'host']
    parts = []
    total = 0
    while total < size:
        kind = rng.randrange(4)
        if kind == 0:
            chunk = b' '.join(rng.choice(words) for _ in range(rng.randint(3, 12))) + b'\n'
        elif kind == 1:
            chunk = b'%08d lba=%010d len=%d st=%s\n' % (rng.randrange(10**8), rng.randrange(10**10),
                                                      rng.choice((512, 4096, 65536)), rng.choice(words))
        elif kind == 2:
            chunk = bytes(rng.randrange(4) * 16 + (k & 7) for k in range(rng.randint(16, 96)))
        else:
            chunk = bytes(rng.randrange(256) for _ in range(rng.randint(4, 40)))
        parts.append(chunk)
        total += len(chunk)
    return b''.join(parts)[:size]


def raw_deflate(data, level, strategy=zlib.Z_DEFAULT_STRATEGY):
    compressor = zlib.compressobj(level, zlib.DEFLATED, -15, 8, strategy)
    return compressor.compress(data) + compressor.flush()


def zlib_wrap(body, data, cmf=0x78, flg=None):
    if flg is None:
        flg = (31 - ((cmf << 8) % 31)) % 31
    return bytes([cmf, flg]) + body + zlib.adler32(data).to_bytes(4, 'big')


def gzip_header(flags=0, extra=b'', name=b'', comment=b'', method=8, magic=b'\x1f\x8b', bad_hcrc=False):
    header = bytearray(magic + bytes([method, flags]) + b'\x11\x22\x33\x44' + b'\x00\x03')
    if flags & 4:
        header += len(extra).to_bytes(2, 'little') + extra
    if flags & 8:
        header += name + b'\0'
    if flags & 16:
        header += comment + b'\0'
    if flags & 2:
        crc = zlib.crc32(header) & 0xffff
        header += (crc ^ (0x5a5a if bad_hcrc else 0)).to_bytes(2, 'little')
    return bytes(header)


def gzip_wrap(body, data, header=None):
    header = header if header is not None else gzip_header()
    return header + body + zlib.crc32(data).to_bytes(4, 'little') + (len(data) & 0xffffffff).to_bytes(4, 'little')


def zlib_verdict(stream, wrapper):
    """zlib's own verdict and output, for the cases its messages cover."""
    wbits = {RAW: -15, ZLIB: 15, GZIP: 31}[wrapper]
    decompressor = zlib.decompressobj(wbits)
    try:
        output = decompressor.decompress(stream)
    except zlib.error as error:
        for message, code in ZLIB_MESSAGES.items():
            if message in str(error):
                return code, None
        raise
    if not decompressor.eof:
        return TRUNCATED, output
    return OK, output


# TOKENS
def token_word(kind, value):
    if kind == 'lits':
        word = 0 | (len(value) << 2)
        for index, byte in enumerate(value):
            word |= byte << (6 + 8 * index)
        return word
    if kind == 'match':
        length, distance = value
        return 1 | (length << 6) | (distance << 22)
    return 2


def copier_expect(tokens):
    """Output bytes, error and token stall cycles the copier must give."""
    output = bytearray()
    stalls = 0
    for kind, value in tokens:
        if kind == 'lits':
            output += value
        elif kind == 'match':
            length, distance = value
            if distance == 0 or distance > min(len(output), 32768):
                return bytes(output), DIST_TOO_FAR, None
            for _ in range(length):
                output.append(output[-distance])
            stalls += (length + 7) // 8 - 1 if length else 0
    return bytes(output), OK, stalls


def literal_tokens(data, rng=None):
    tokens = []
    index = 0
    while index < len(data):
        count = 8 if rng is None else rng.randint(1, 8)
        tokens.append(('lits', data[index:index + count]))
        index += count
    return tokens


def copier_streams(rng):
    streams = []
    for level, size in ((6, 60000), (1, 40000), (9, 50000)):
        data = sample_data(rng, size)
        tokens, output, _, error = inflate(raw_deflate(data, level), group_limit=rng.randint(3, 8))
        assert error is None and output == data
        streams.append([(kind, value) for _, kind, value in tokens])

    # every distance from 1 to 40 at length 258, back to back, then again
    # with a literal in front of each match to move the lane alignment
    seed = bytes(rng.randrange(256) for _ in range(64))
    tokens = literal_tokens(seed)
    tokens += [('match', (258, distance)) for distance in range(1, 41)]
    tokens += [('match', (258, distance)) for distance in range(31, 41)]
    for distance in range(1, 41):
        tokens += [('lits', bytes([rng.randrange(256)])), ('match', (258, distance))]
    for length in range(3, 40):
        tokens.append(('match', (length, rng.randint(1, 45))))
    streams.append(tokens + [('end', None)])

    # 32 KB distances over a full window
    window = bytes(rng.randrange(256) for _ in range(32768))
    tokens = literal_tokens(window, rng)
    for distance in (32768, 32767, 32768, 32000, 40, 39, 32, 31, 8, 1, 32768):
        tokens.append(('match', (258, distance)))
    tokens += [('match', (3, 32768)), ('match', (100, 32768)), ('end', None)]
    streams.append(tokens)

    # distance beyond the bytes produced so far
    streams.append(literal_tokens(b'0123456789') + [('match', (5, 11)), ('lits', b'x'), ('end', None)])
    streams.append(literal_tokens(window + b'tail') + [('match', (3, 32769)), ('end', None)])
    streams.append([('lits', b'a'), ('match', (4, 0)), ('end', None)])
    return streams


def write_copier_files(streams, directory):
    records = []
    expected = bytearray()
    for tokens in streams:
        output, error, stalls = copier_expect(tokens)
        records.append(4 << 124)
        records += [(1 << 124) | token_word(kind, value) for kind, value in tokens]
        stall_field = 0xffffffff if stalls is None else stalls
        records.append((5 << 124) | (stall_field << 64) | (len(output) << 32) | error)
        expected += output
    (directory / 'copier_records.hex').write_text(''.join('%032x\n' % r for r in records))
    (directory / 'copier_expected.hex').write_text(''.join('%02x\n' % b for b in expected))
    return len(streams), len(expected)


# ENGINE CASES
class Job:
    def __init__(self, stream, data, start, end, limit=0, abort_after=0, abort_code=0):
        self.stream = stream
        self.data = data
        self.start = start
        self.end = end
        self.limit = limit
        self.abort_after = abort_after
        self.abort_code = abort_code


class Stream:
    def __init__(self, name, wrapper, raw_stream, header_length, expect_error=OK, output=None,
                 deflate=None, trailer_length=None):
        self.name = name
        self.wrapper = wrapper
        self.bytes = raw_stream
        self.header_length = header_length
        self.expect_error = expect_error
        self.output = output
        self.deflate = deflate if deflate is not None else raw_stream[header_length:]
        self.trailer_length = trailer_length if trailer_length is not None else {RAW: 0, ZLIB: 4, GZIP: 8}[wrapper]


def split(data, rng, pieces):
    if pieces <= 1 or len(data) < pieces:
        return [data]
    cuts = sorted(rng.sample(range(1, len(data)), pieces - 1))
    return [data[a:b] for a, b in zip([0] + cuts, cuts + [len(data)])]


def engine_cases(rng):
    streams = []
    jobs = []

    def add(stream, pieces=1, tail=b'', cut=None, limit=0, abort=None, later=0):
        data = stream.bytes + tail
        if cut is not None:
            data = data[:cut]
        parts = split(data, rng, pieces) if isinstance(pieces, int) else pieces(data)
        streams.append(stream)
        for index, part in enumerate(parts):
            job = Job(stream, part, index == 0, index == len(parts) - 1 and later == 0)
            if limit and index == len(parts) - 1:
                job.limit = limit
            jobs.append(job)
        if abort is not None:
            jobs[-1].abort_after, jobs[-1].abort_code = abort
        for index in range(later):
            jobs.append(Job(stream, bytes(rng.randrange(256) for _ in range(rng.randint(1, 300))),
                            False, index == later - 1))

    # good streams
    data = sample_data(rng, 40000)
    add(Stream('zlib6', ZLIB, zlib_wrap(raw_deflate(data, 6), data), 2, output=data))
    data = sample_data(rng, 30000)
    header = gzip_header(flags=2 | 4 | 8 | 16, extra=b'ab\x04\x00wxyz', name=b'volume7.log', comment=b'nightly')
    add(Stream('gzip_fields', GZIP, gzip_wrap(raw_deflate(data, 9), data, header), len(header), output=data),
        pieces=lambda d: [d[:3], d[3:11], d[11:]] + [])
    data = sample_data(rng, 25000)
    add(Stream('raw1_split', RAW, raw_deflate(data, 1), 0, output=data), pieces=9)
    data = sample_data(rng, 12000)
    add(Stream('stored', ZLIB, zlib_wrap(raw_deflate(data, 0), data), 2, output=data), pieces=3)
    data = sample_data(rng, 20000)
    add(Stream('fixed_gzip', GZIP, gzip_wrap(raw_deflate(data, 6, zlib.Z_FIXED), data), 10, output=data),
        tail=b'garbage after the trailer')
    data = sample_data(rng, 3000)
    add(Stream('tiny_jobs', ZLIB, zlib_wrap(raw_deflate(data, 6), data), 2, output=data),
        pieces=lambda d: [d[:1], d[1:2], d[2:5]] + [d[k:k + 97] for k in range(5, len(d), 97)])

    # crafted distances: 31 to 40 at length 258 back to back, and 32 KB
    seed = bytes(rng.randrange(256) for _ in range(64))
    items = [('lit', b) for b in seed] + [('match', 258, d) for d in range(31, 41)] * 2
    items += [('lit', b) for b in bytes(rng.randrange(256) for _ in range(32768))]
    items += [('match', 258, d) for d in (32768, 32768, 32767, 40, 39, 1)]
    body = encode_fixed(items)
    data = zlib.decompress(body, -15)
    add(Stream('far_near', ZLIB, zlib_wrap(body, data), 2, output=data), pieces=4)

    # header errors, each followed by a later job of the failed stream
    data = b'header error payload ' * 20
    body = raw_deflate(data, 6)
    add(Stream('zlib_fcheck', ZLIB, zlib_wrap(body, data, flg=0x9d), 2, BAD_HEADER_CHECK), later=1)
    add(Stream('zlib_method', ZLIB, zlib_wrap(body, data, cmf=0x77), 2, BAD_METHOD))
    add(Stream('zlib_window', ZLIB, zlib_wrap(body, data, cmf=0x88), 2, BAD_WINDOW))
    add(Stream('zlib_dict', ZLIB, zlib_wrap(b'\x01\x02\x03\x04' + body, data, flg=0x20 | (31 - ((0x7820) % 31)) % 31), 6,
               NEED_DICT))
    add(Stream('gzip_magic', GZIP, gzip_wrap(body, data, gzip_header(magic=b'\x1f\x8c')), 10, BAD_HEADER_CHECK))
    add(Stream('gzip_method', GZIP, gzip_wrap(body, data, gzip_header(method=7)), 10, BAD_METHOD))
    add(Stream('gzip_flags', GZIP, gzip_wrap(body, data, gzip_header(flags=0x20)), 10, BAD_GZIP_FLAGS))
    header = gzip_header(flags=2 | 8, name=b'x', bad_hcrc=True)
    add(Stream('gzip_hcrc', GZIP, gzip_wrap(body, data, header), len(header), BAD_HEADER_CRC), later=2)

    # trailer errors
    data = sample_data(rng, 9000)
    stream = bytearray(zlib_wrap(raw_deflate(data, 6), data))
    stream[-1] ^= 1
    add(Stream('zlib_adler', ZLIB, bytes(stream), 2, BAD_DATA_CHECK, output=data), pieces=2)
    stream = bytearray(gzip_wrap(raw_deflate(data, 6), data))
    stream[-6] ^= 0x10
    add(Stream('gzip_crc', GZIP, bytes(stream), 10, BAD_DATA_CHECK, output=data))
    stream = bytearray(gzip_wrap(raw_deflate(data, 6), data))
    stream[-2] ^= 0x01
    add(Stream('gzip_isize', GZIP, bytes(stream), 10, BAD_LENGTH_CHECK, output=data))

    # decode errors, mid-job, followed by later jobs of the failed stream
    data = sample_data(rng, 1000)
    body = b'\x00' + len(data).to_bytes(2, 'little') + (len(data) ^ 0xffff).to_bytes(2, 'little') + data
    add(Stream('block_type', RAW, body + b'\x07' + bytes(200), 0, BAD_BLOCK_TYPE, output=data), later=1)
    items = [('lit', b) for b in b'0123456789' * 30] + [('match', 10, 301)] + [('lit', 65)] * 400
    body = encode_fixed(items)
    add(Stream('too_far', RAW, body, 0, DIST_TOO_FAR, output=b'0123456789' * 30), pieces=2, later=1)

    # truncation, output limit and abort
    data = sample_data(rng, 20000)
    stream = zlib_wrap(raw_deflate(data, 6), data)
    add(Stream('truncated', ZLIB, stream, 2, TRUNCATED, output=data), cut=len(stream) // 2, pieces=2)
    add(Stream('limit', ZLIB, stream, 2, OUTPUT_LIMIT, output=data), limit=7777)
    add(Stream('abort', ZLIB, stream, 2, LINK_ERROR, output=data), abort=(3000, LINK_ERROR), later=1)

    # a job without start on a stream that ended
    data = sample_data(rng, 5000)
    add(Stream('after_end', GZIP, gzip_wrap(raw_deflate(data, 6), data), 10, output=data), later=1)
    return streams, jobs


def core_program(streams):
    records = []
    for stream in streams:
        records.append(4 << 124)
        tokens, _, end_bit, error = inflate(stream.deflate, group_limit=3)
        for bit, kind, value in tokens:
            records.append((1 << 124) | (bit << 92) | token_word(kind, value))
        if error is not None:
            records.append((3 << 124) | (error.bit << 92) | error.code)
        elif end_bit is not None:
            final = (end_bit + 7) // 8 + stream.trailer_length
            trailer = stream.deflate[(end_bit + 7) // 8:final]
            records.append((2 << 124) | (final << 92) | int.from_bytes(trailer, 'little'))
    return ''.join('%032x\n' % r for r in records)


def write_engine_files(streams, jobs, directory):
    (directory / 'core_program.hex').write_text(core_program(streams))
    lines = []
    data = bytearray()
    for job in jobs:
        word = (1 << 124) | job.start | (job.end << 1) | (job.stream.wrapper << 2) | (len(job.data) << 4)
        word |= (job.limit << 28) | (job.abort_after << 60) | (job.abort_code << 84)
        lines.append('%032x\n' % word)
        data += job.data
    (directory / 'jobs.hex').write_text(''.join(lines))
    (directory / 'data.hex').write_text(''.join('%02x\n' % b for b in data))


def read_results(path, count):
    jobs = []
    current = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == 'JOB':
            current = {'out': bytearray()}
            jobs.append(current)
        elif fields[0] == 'OUT':
            current['out'] += bytes.fromhex(fields[1]) if len(fields) > 1 else b''
        elif fields[0] == 'ST':
            keys = ('error', 'stream_end', 'stream_failed', 'bytes_in', 'bytes_out', 'check', 'cycles')
            current.update(zip(keys, (int(f, 16) for f in fields[1:8])))
        else:
            raise ValueError('unparsed result line: ' + line)
    if len(jobs) != count or any('error' not in job for job in jobs):
        raise ValueError('%d of %d job results' % (len(jobs), count))
    return jobs


def check_engine(streams, jobs, results):
    failures = []
    index = 0
    for stream in streams:
        stream_jobs = []
        while index < len(jobs) and jobs[index].stream is stream:
            stream_jobs.append((jobs[index], results[index]))
            index += 1
        output = bytearray()
        failed = False
        total_in = 0
        wanted = stream.expect_error
        verdict = None
        for job, result in stream_jobs:
            def fail(text):
                failures.append('%s job %d: %s' % (stream.name, stream_jobs.index((job, result)), text))

            if len(result['out']) != result['bytes_out']:
                fail('bytes_out %d but %d bytes delivered' % (result['bytes_out'], len(result['out'])))
            if job.limit and result['bytes_out'] > job.limit:
                fail('output over the limit')
            if failed or verdict is not None:
                expect = STREAM_FAILED if failed else OK
                if result['error'] != expect or result['bytes_out'] != 0:
                    fail('got error %d with %d bytes after the stream ended, expected %d'
                         % (result['error'], result['bytes_out'], expect))
                continue
            output += result['out']
            total_in += result['bytes_in']
            check = (zlib.adler32 if stream.wrapper == ZLIB else zlib.crc32)(bytes(output))
            if result['check'] != check:
                fail('check %08x, expected %08x' % (result['check'], check))
            if result['error'] != OK:
                failed = True
                verdict = result['error']
                if not result['stream_failed']:
                    fail('error without stream_failed')
            elif result['stream_end']:
                verdict = OK
            elif job.end:
                fail('end job finished without stream end or error')
            elif result['bytes_in'] != len(job.data):
                fail('bytes_in %d of a %d-byte job' % (result['bytes_in'], len(job.data)))

        name = stream.name
        if verdict != wanted and not (wanted == OK and verdict is None and not stream_jobs[-1][0].end):
            failures.append('%s: verdict %s, expected %d' % (name, verdict, wanted))
        if stream.output is not None:
            expected = stream.output
            if wanted == OUTPUT_LIMIT:
                expected = expected[:stream_jobs[-1][0].limit]
            if wanted in (LINK_ERROR, TRUNCATED):
                if bytes(output) != expected[:len(output)]:
                    failures.append('%s: output is not a prefix of the stream' % name)
            elif bytes(output) != expected:
                failures.append('%s: %d output bytes, expected %d%s' % (
                    name, len(output), len(expected),
                    '' if len(output) != len(expected) else ', content differs'))
        if wanted in (OK, BAD_DATA_CHECK, BAD_LENGTH_CHECK):
            consumed = len(stream.bytes)
            # zlib stops at a bad gzip CRC before it reads ISIZE
            if wanted == BAD_DATA_CHECK and stream.wrapper == GZIP:
                consumed -= 4
            if total_in != consumed:
                failures.append('%s: %d input bytes consumed, expected %d' % (name, total_in, consumed))
        if wanted == OK and stream.wrapper != RAW:
            zlib_code, _ = zlib_verdict(stream.bytes, stream.wrapper)
            if zlib_code != OK:
                failures.append('%s: zlib rejects the stream (%d)' % (name, zlib_code))
        if wanted in ZLIB_MESSAGES.values():
            zlib_code, _ = zlib_verdict(stream.bytes, stream.wrapper)
            if zlib_code != wanted:
                failures.append('%s: zlib gives %d, the case expects %d' % (name, zlib_code, wanted))
    return failures


# BUILD AND RUN
def verilator_build(top, sources, directory, defines=()):
    command = ['verilator', '--binary', '--timing', '--assert', '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '-j', '2', '--top-module', top, '-Mdir', str(directory), '-o', top,
               '-CFLAGS', '-O1'] + list(defines) + [str(s) for s in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout + result.stderr)
        raise SystemExit('verilator build of %s failed' % top)
    return directory / top


def simulate(binary, arguments, log, timeout):
    try:
        result = subprocess.run([str(binary)] + arguments, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        log.write_text('time-out\n')
        return False, 'time-out'
    log.write_text(result.stdout + result.stderr)
    text = result.stdout + result.stderr
    if result.returncode != 0 or '%Error' in text or 'Assertion failed' in text:
        return False, text[-3000:]
    return True, text


PLANTS = {
    # file, original text, planted text
    'copier': ('history_copier.sv', 'localparam int RING         = 40;', 'localparam int RING         = 32;'),
    'framing': ('stream_framing.sv', '!= ~header_crc[15:0]', '!= header_crc[15:0]'),
}


def engine_sources(core, replace=None):
    sources = [RTL / 'pkg' / 'hi_pkg.sv', RTL / 'pkg' / 'crc32_pkg.sv', RTL / 'pkg' / 'context_pkg.sv'] + sorted((RTL / 'common').glob('*.sv'))
    names = ['crc32_byte.sv', 'crc32_pipe.sv', 'adler32_pipe.sv', 'history_copier.sv', 'stream_framing.sv',
             'engine_context.sv', 'engine.sv']
    sources += [RTL / 'engine' / name for name in names]
    if core == 'real':
        sources += sorted(p for p in (RTL / 'engine').glob('*.sv') if p not in sources)
        sources += [RTL / 'prim' / name for name in ('LUT4.sv', 'PFUMX.sv', 'L6MUX21.sv')]
    else:
        sources.append(HERE / 'decode_core_stub.sv')
    if replace is not None:
        sources = [replace if p.name == replace.name else p for p in sources]
    return sources + [HERE / 'tb_engine.sv']


def planted_copy(build, name):
    file, original, planted = PLANTS[name]
    text = (RTL / 'engine' / file).read_text()
    if original not in text:
        raise SystemExit('planted fault %s: line not found in %s' % (name, file))
    path = build / ('planted_' + name) / file
    path.parent.mkdir(exist_ok=True)
    path.write_text(text.replace(original, planted))
    return path


def run_copier(build, binary, stall, seed):
    ok, text = simulate(binary, ['+records=%s' % (build / 'copier_records.hex'),
                                 '+expected=%s' % (build / 'copier_expected.hex'),
                                 '+stall=%d' % stall, '+verilator+seed+%d' % (seed + stall)],
                        build / ('copier_stall%d.log' % stall), 900)
    summary = [line for line in text.splitlines() if line.startswith('copier streams')]
    print('copier, %d%% stalls: %s %s' % (stall, 'pass' if ok else 'FAIL', summary[0] if summary else ''))
    if not ok:
        print(text)
    return ok


def run_engine(build, binary, label, streams, jobs, stalls, seed):
    tag = label.replace(' ', '_').replace(',', '')
    results = build / ('engine_%s.txt' % tag)
    ok, text = simulate(binary, ['+jobs=%s' % (build / 'jobs.hex'), '+data=%s' % (build / 'data.hex'),
                                 '+program=%s' % (build / 'core_program.hex'), '+results=%s' % results,
                                 '+verilator+seed+%d' % seed] + stalls,
                        build / ('engine_%s.log' % tag), 1800)
    problems = []
    if ok:
        try:
            records = read_results(results, len(jobs))
            problems = check_engine(streams, jobs, records)
        except ValueError as error:
            problems = [str(error)]
    else:
        problems = ['simulation failed:\n' + text]
    print('engine, %s: %s, %d jobs' % (label, 'pass' if not problems else 'FAIL', len(jobs)))
    for problem in problems[:30]:
        print('  ' + problem)
    if not problems and 'no stalls' in label:
        cycles = sum(r['cycles'] for r in records)
        output = sum(r['bytes_out'] for r in records)
        print('  %d output bytes in %d job cycles, %.2f bytes a cycle' % (output, cycles, output / max(cycles, 1)))
    return not problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--build', default=str(ROOT / 'build' / 'engine' / 'smoke'))
    parser.add_argument('--core', choices=('stub', 'real', 'both'), default='both')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--plant', action='store_true',
                        help='run on copies with planted faults, each of which must fail')
    arguments = parser.parse_args()

    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    rng = random.Random(arguments.seed)
    write_copier_files(copier_streams(rng), build)
    engine_streams, jobs = engine_cases(rng)
    write_engine_files(engine_streams, jobs, build)
    copier_rtl = [RTL / 'pkg' / 'hi_pkg.sv', RTL / 'common' / 'hi_ram_sdp.sv', RTL / 'common' / 'hi_fifo.sv']
    outcomes = []

    if arguments.plant:
        copier = planted_copy(build, 'copier')
        binary = verilator_build('tb_copier', copier_rtl + [copier, HERE / 'tb_copier.sv'], build / 'copier_planted')
        caught_copier = not run_copier(build, binary, 0, arguments.seed)
        framing = planted_copy(build, 'framing')
        binary = verilator_build('tb_engine', engine_sources('stub', framing), build / 'engine_planted')
        caught_framing = not run_engine(build, binary, 'planted framing', engine_streams, jobs,
                                        ['+in_stall=0', '+out_stall=0'], arguments.seed)
        for name, caught in (('copier ring of 32 bytes', caught_copier),
                             ('framing header CRC not inverted', caught_framing)):
            print('planted %s: %s' % (name, 'caught' if caught else 'MISSED'))
        print('%d passed, %d failed' % ((not caught_copier) + (not caught_framing), caught_copier + caught_framing))
        return 1 if caught_copier and caught_framing else 2

    # COPIER
    binary = verilator_build('tb_copier', copier_rtl + [RTL / 'engine' / 'history_copier.sv',
                                                        HERE / 'tb_copier.sv'], build / 'copier')
    for stall in (0, 30):
        outcomes.append(run_copier(build, binary, stall, arguments.seed))

    # ENGINE
    cores = ('stub', 'real') if arguments.core == 'both' else (arguments.core,)
    for core in cores:
        if core == 'real' and not (RTL / 'engine' / 'decode_core.sv').exists():
            print('engine, real core: FAIL, rtl/engine/decode_core.sv is missing')
            outcomes.append(False)
            continue
        binary = verilator_build('tb_engine', engine_sources(core), build / ('engine_' + core))
        for name, stalls in (('no stalls', ['+in_stall=0', '+out_stall=0']),
                             ('stalls', ['+in_stall=25', '+out_stall=40', '+ragged=1'])):
            outcomes.append(run_engine(build, binary, '%s core, %s' % (core, name), engine_streams, jobs,
                                       stalls, arguments.seed))

    passed = sum(outcomes)
    print('%d passed, %d failed' % (passed, len(outcomes) - passed))
    return 0 if all(outcomes) else 1


if __name__ == '__main__':
    sys.exit(main())
