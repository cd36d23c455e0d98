Test corpus
===========

Commit: 436ea03

The corpus is rebuilt on every run from the seeds and parameters in
``tests/cases/corpus.json`` by ``tests/cases/gen_corpus.py``, which needs
only Python 3 and its ``zlib`` module. No generated stream is committed. The
mix, the seeds and the ratio are frozen before the engines are tuned.

Commands::

    python3 tests/cases/gen_corpus.py --out build/corpus --set full
    python3 tests/cases/gen_corpus.py --out build/corpus_ci --set ci

``make corpus-full`` and ``make corpus`` run the same two commands. The
generator prints a summary, writes it to ``summary.txt`` in the output
folder, and exits with 0 when every check passes, 1 when a check fails and 2
on a configuration error, a missing file or a zlib message that it cannot
map.

How the streams are made
------------------------

Storage-like data comes from seeded generators, with no outside data set:

* ``text``: English-like prose over a generated vocabulary of 6,000 words,
  ranked by a Zipf law (exponent 1.05), with short words on the frequent
  ranks, repeated word pairs, punctuation and lines wrapped at 76 columns.
* ``log``: service log lines with millisecond timestamps, host and process
  names, I/O records, retries, sessions and running counters.
* ``csv``: order records with ids, dates, names, cities, part numbers,
  quantities and prices.
* ``table``: 32-byte binary records of small integers, ids, timestamps and
  32-bit floats, some of them random walks.
* ``random``: incompressible bytes.
* ``mixed``: segments of 4 KB to 64 KB of all of the above, as in a backup
  image.

Each item is compressed by ``zlib.compressobj`` at levels 1, 6 and 9 with
``memLevel`` 8, in raw (``wbits`` -15), zlib (15) and gzip (31) wrappers, so
one item gives nine streams named ``<item>_l<level>_<wrapper>``.

Crafted and malformed streams are written by our own bit-level Deflate
writer (``tests/cases/deflate_writer.py``). It writes any sequence of stored,
fixed and dynamic blocks from chosen tokens and chosen code lengths, and it
can also write raw symbols, raw bits, bad header fields and bad repeats. Text
content is turned into tokens by a greedy LZ77 matcher (16 candidates a
position) over the same text generator. Huffman code lengths are limited to
15 bits, and to 7 bits for the code-length code, by package-merge where plain
Huffman exceeds the limit. Every crafted case gives its seed, wrapper,
blocks, content and faults in ``corpus.json``.

Random numbers come from SplitMix64 rather than Python's ``random`` module,
so the data does not change with the Python release. Python 3.11.7 and
3.13.5 give identical streams. The storage-like streams do depend on zlib's
compressor, so the digests below hold for zlib 1.3.1 only.

Checks
------

Every stream is decoded by ``zlib.decompressobj`` with the wrapper's
``wbits``, all input in one call and then ``flush``. An error message maps one
for one to the codes 1 to 19 of the interface note's error codes table, and
``Z_NEED_DICT`` (Python's "Error 2 while decompressing data") maps to
``NEED_DICT``. A stream that zlib neither rejects nor ends is ``TRUNCATED``.
The generator fails when:

* zlib's verdict differs from the intended verdict of any stream (each
  mismatch is printed with zlib's message),
* a good stream's output differs from the original data or from the output
  that the writer intended,
* a malformed stream's output, as zlib hands it out when fed one byte at a
  time, is not a prefix of the good output before the fault,
* the storage-like group of the set averages below 2:1 (total original bytes
  over total compressed bytes),
* the set lacks a storage-like kind, level or wrapper, or a malformed stream
  for any verdict from 1 to 20,
* the ci set is over 400 KB (409,600 bytes) compressed.

Manifest
--------

``manifest.tsv`` has a header line and one tab-separated line per stream.

==================  ===========================================================
Column              Content
==================  ===========================================================
name                stream name, also the file name without ``.bin``
group               ``storage``, ``crafted`` (good) or ``malformed``
wrapper             ``raw``, ``zlib`` or ``gzip``
file                the stream exactly as the ASIC sends it
verdict             error code name of the interface note, ``OK`` for good streams
original_bytes      decoded bytes. For a malformed stream, the bytes a decoder
                    emits before it stops: the good output ahead of the faulty
                    block or symbol, zero for a bad wrapper header, the whole
                    output for a bad trailer, and zlib's output for a
                    truncated stream.
compressed_bytes    size of the file
note                what the stream contains
==================  ===========================================================

Mix
---

The ci set takes every crafted and malformed case except ``stored_max`` and
``long_split``, and eleven small storage-like streams that still cover every
kind, level and wrapper.

====  =========  =======  ============  ============
Set   Group      Streams  Output bytes  Stream bytes
====  =========  =======  ============  ============
full  storage    162      45,656,064    18,682,992
full  crafted    18       971,083       516,388
full  malformed  43       81,738        54,890
ci    storage    11       139,264       61,988
ci    crafted    16       326,981       138,348
ci    malformed  43       81,738        54,890
====  =========  =======  ============  ============

Storage-like ratios
-------------------

The full set's storage-like group averages 2.444:1 (45,656,064 over
18,682,992 bytes), and the mean of its 162 per-stream ratios is 2.360. The ci
set's group averages 2.247:1 (139,264 over 61,988 bytes), with a per-stream
mean of 2.295.

======  =======  ==============  ================  =======  =======  =======  ==========
Kind    Streams  Original bytes  Compressed bytes  Level 1  Level 6  Level 9  All levels
======  =======  ==============  ================  =======  =======  =======  ==========
text    36       12,883,968      5,567,217         2.09     2.44     2.45     2.31
log     27       11,390,976      2,638,896         3.58     4.69     4.94     4.32
csv     27       6,856,704       2,309,475         2.68     3.13     3.15     2.97
table   27       5,345,280       2,825,673         1.82     1.93     1.94     1.89
random  27       1,880,064       1,880,910         1.00     1.00     1.00     1.00
mixed   18       7,299,072       3,460,821         1.97     2.18     2.20     2.11
all     162      45,656,064      18,682,992        2.23     2.55     2.58     2.444
======  =======  ==============  ================  =======  =======  =======  ==========

Every storage-like stream of the full set:

===========  ======  =========  =====  ====  ====  ====
Item         Kind    Bytes      Level  raw   zlib  gzip
===========  ======  =========  =====  ====  ====  ====
text_6k      text    6,144      1      1.97  1.96  1.96
text_6k      text    6,144      6      2.10  2.10  2.09
text_6k      text    6,144      9      2.11  2.10  2.09
text_48k     text    49,152     1      2.04  2.04  2.04
text_48k     text    49,152     6      2.32  2.32  2.32
text_48k     text    49,152     9      2.33  2.33  2.33
text_320k    text    327,680    1      2.15  2.15  2.15
text_320k    text    327,680    6      2.52  2.52  2.52
text_320k    text    327,680    9      2.53  2.53  2.53
text_1m      text    1,048,576  1      2.07  2.07  2.07
text_1m      text    1,048,576  6      2.43  2.43  2.43
text_1m      text    1,048,576  9      2.44  2.44  2.44
log_12k      log     12,288     1      3.32  3.31  3.30
log_12k      log     12,288     6      3.94  3.93  3.91
log_12k      log     12,288     9      4.02  4.01  4.00
log_200k     log     204,800    1      3.59  3.59  3.58
log_200k     log     204,800    6      4.66  4.66  4.66
log_200k     log     204,800    9      4.91  4.91  4.91
log_1m       log     1,048,576  1      3.58  3.58  3.58
log_1m       log     1,048,576  6      4.70  4.70  4.70
log_1m       log     1,048,576  9      4.96  4.96  4.96
csv_8k       csv     8,192      1      2.32  2.31  2.31
csv_8k       csv     8,192      6      2.52  2.52  2.51
csv_8k       csv     8,192      9      2.53  2.53  2.52
csv_96k      csv     98,304     1      2.62  2.62  2.62
csv_96k      csv     98,304     6      3.04  3.04  3.04
csv_96k      csv     98,304     9      3.05  3.05  3.05
csv_640k     csv     655,360    1      2.69  2.69  2.69
csv_640k     csv     655,360    6      3.16  3.16  3.16
csv_640k     csv     655,360    9      3.17  3.17  3.17
table_4k     table   4,096      1      1.76  1.76  1.75
table_4k     table   4,096      6      1.82  1.81  1.80
table_4k     table   4,096      9      1.82  1.81  1.80
table_64k    table   65,536     1      1.83  1.83  1.83
table_64k    table   65,536     6      1.93  1.93  1.93
table_64k    table   65,536     9      1.93  1.93  1.93
table_512k   table   524,288    1      1.82  1.82  1.82
table_512k   table   524,288    6      1.93  1.93  1.93
table_512k   table   524,288    9      1.94  1.94  1.94
random_4k    random  4,096      1      1.00  1.00  0.99
random_4k    random  4,096      6      1.00  1.00  0.99
random_4k    random  4,096      9      1.00  1.00  0.99
random_40k   random  40,960     1      1.00  1.00  1.00
random_40k   random  40,960     6      1.00  1.00  1.00
random_40k   random  40,960     9      1.00  1.00  1.00
random_160k  random  163,840    1      1.00  1.00  1.00
random_160k  random  163,840    6      1.00  1.00  1.00
random_160k  random  163,840    9      1.00  1.00  1.00
mixed_24k    mixed   24,576     1      1.82  1.82  1.82
mixed_24k    mixed   24,576     6      1.91  1.91  1.91
mixed_24k    mixed   24,576     9      1.91  1.91  1.91
mixed_768k   mixed   786,432    1      1.97  1.97  1.97
mixed_768k   mixed   786,432    6      2.19  2.19  2.19
mixed_768k   mixed   786,432    9      2.21  2.21  2.21
===========  ======  =========  =====  ====  ====  ====

The storage-like streams of the ci set:

=================  ==============  ================  =====
Stream             Original bytes  Compressed bytes  Ratio
=================  ==============  ================  =====
text_6k_l1_raw     6,144           3,123             1.97
text_6k_l6_zlib    6,144           2,925             2.10
text_48k_l9_gzip   49,152          21,109            2.33
log_12k_l1_gzip    12,288          3,722             3.30
log_12k_l9_raw     12,288          3,056             4.02
csv_8k_l6_raw      8,192           3,247             2.52
csv_8k_l9_zlib     8,192           3,244             2.53
table_4k_l1_raw    4,096           2,325             1.76
table_4k_l9_zlib   4,096           2,258             1.81
random_4k_l6_gzip  4,096           4,119             0.99
mixed_24k_l6_raw   24,576          12,860            1.91
=================  ==============  ================  =====

Crafted and malformed streams
-----------------------------

Streams marked (full) are left out of the ci set. Output is the
``original_bytes`` column of the manifest.

=============================  =======  ================  =======  =======  ==================================================================================
Stream                         Wrapper  Verdict           Output   Bytes    Content
=============================  =======  ================  =======  =======  ==================================================================================
fixed_text                     zlib     OK                15,000   9,178    three fixed-code blocks of text
fixed_far                      raw      OK                38,818   18,828   fixed code, 258-byte matches at distance 32768 and every lit/len and distance code
dynamic_far                    zlib     OK                40,088   18,187   dynamic code, distance 32768 through a 15-bit distance code with 13 extra bits
worst_table                    raw      OK                45,683   19,030   286 lit/len codes with 256 of 15 bits and 30 distance codes, complete and used
distance_sweep_dynamic         raw      OK                11,460   735      every distance from 1 to 40 at length 258 in a dynamic block
distance_sweep_fixed           gzip     OK                11,460   1,237    every distance from 1 to 40 at length 258 in a fixed block
distance_runs                  raw      OK                31,830   919      six 258-byte matches in a row at each distance from 31 to 40
literal_run                    zlib     OK                6,991    234      a literal followed by distance-1 runs
stored_mix                     gzip     OK                17,500   11,847   empty and short stored blocks between fixed and dynamic blocks
stored_max (full)              zlib     OK                160,102  144,873  stored blocks of 65535 bytes between compressed blocks
stored_empty                   zlib     OK                0        11       a single empty stored block
many_dynamic_blocks            zlib     OK                48,543   27,437   241 small dynamic blocks
split_blocks                   gzip     OK                45,000   23,012   a stream in six blocks of all three types
long_split (full)              gzip     OK                484,000  233,167  a long stream in twelve blocks of all three types
repeat_across_boundary         raw      OK                4,000    2,071    a zero-length repeat that runs from the lit/len lengths into the distance lengths
single_code_sets               zlib     OK                2,608    1,359    one-code lit/len and distance sets and an empty distance set
gzip_header_fields             gzip     OK                5,000    2,659    gzip header with FTEXT, FEXTRA, FNAME, FCOMMENT and FHCRC
trailing_bytes                 zlib     OK                3,000    1,604    64 bytes after the trailer
bad_cl_set_oversubscribed      raw      BAD_CL_SET        2,000    1,112    three one-bit code-length codes
bad_cl_set_incomplete          gzip     BAD_CL_SET        2,000    1,126    two two-bit code-length codes
bad_litlen_set_oversubscribed  raw      BAD_LITLEN_SET    2,000    1,109    257 lit/len codes of 8 bits
bad_litlen_set_incomplete      zlib     BAD_LITLEN_SET    2,000    1,187    257 lit/len codes of 9 bits
bad_dist_set_oversubscribed    raw      BAD_DIST_SET      2,000    1,160    three one-bit distance codes
bad_dist_set_incomplete        raw      BAD_DIST_SET      2,000    1,129    three two-bit distance codes
dist_code_unused_half          raw      BAD_DIST_CODE     2,060    1,210    the missing half of a one-code distance set
dist_set_empty_used            zlib     BAD_DIST_CODE     2,040    1,165    a match in a block whose distance set is empty
litlen_code_unused_half        raw      BAD_LITLEN_CODE   2,000    1,113    the missing half of a one-code lit/len set
repeat_without_previous        raw      BAD_REPEAT        2,000    1,379    code-length symbol 16 first
repeat_past_end                gzip     BAD_REPEAT        2,000    1,156    a zero repeat 20 past HLIT + HDIST lengths
fixed_litlen_286               raw      BAD_LITLEN_CODE   2,500    1,454    lit/len symbol 286 in a fixed block
fixed_litlen_287               zlib     BAD_LITLEN_CODE   2,500    1,454    lit/len symbol 287 in a fixed block
fixed_dist_30                  raw      BAD_DIST_CODE     2,500    1,454    distance code 30 in a fixed block
fixed_dist_31                  gzip     BAD_DIST_CODE     2,500    1,440    distance code 31 in a fixed block
hlit_too_large                 raw      TOO_MANY_SYMBOLS  2,000    1,261    HLIT 30, 287 lit/len codes
hdist_too_large                zlib     TOO_MANY_SYMBOLS  2,000    1,264    HDIST 31, 32 distance codes
missing_eob                    raw      MISSING_EOB       2,000    1,100    no code for end of block
block_type_3                   raw      BAD_BLOCK_TYPE    2,000    1,109    reserved block type
dist_too_far                   raw      DIST_TOO_FAR      2,300    1,319    distance one past the start of the output
dist_too_far_first             zlib     DIST_TOO_FAR      0        9        a match as the first symbol of the stream
stored_len_mismatch            raw      BAD_STORED_LEN    2,000    1,236    stored NLEN not the complement of LEN
truncated_zlib_header          zlib     TRUNCATED         0        1        cut after one byte of the zlib header
truncated_gzip_header          gzip     TRUNCATED         0        14       cut inside the gzip file name
truncated_dynamic_header       raw      TRUNCATED         2,000    1,000    cut halfway through a dynamic block header
truncated_stored               raw      TRUNCATED         2,500    1,613    cut halfway through a stored block
truncated_dynamic_block        gzip     TRUNCATED         4,918    2,551    cut inside the data of a dynamic block
truncated_fixed_block          raw      TRUNCATED         3,920    2,460    cut inside the data of a fixed block
truncated_after_block          raw      TRUNCATED         3,000    1,572    cut at the first byte boundary after a block that is not the last
truncated_zlib_trailer         zlib     TRUNCATED         3,000    1,527    cut after two bytes of the Adler-32 trailer
truncated_gzip_trailer         gzip     TRUNCATED         3,000    1,607    cut inside ISIZE
truncated_before_trailer       gzip     TRUNCATED         3,000    1,568    cut at the end of the last block
zlib_bad_header_check          zlib     BAD_HEADER_CHECK  0        1,068    FCHECK off by one
zlib_bad_method                zlib     BAD_METHOD        0        1,115    CM 7
zlib_bad_window                zlib     BAD_WINDOW        0        1,097    CINFO 8
zlib_fdict                     zlib     NEED_DICT         0        1,070    FDICT set with a dictionary id
zlib_bad_adler                 zlib     BAD_DATA_CHECK    4,000    2,078    Adler-32 trailer with bit 0 flipped
gzip_bad_magic                 gzip     BAD_HEADER_CHECK  0        1,088    second magic byte 0x8c
gzip_bad_method                gzip     BAD_METHOD        0        1,121    CM 7
gzip_reserved_flags            gzip     BAD_GZIP_FLAGS    0        1,070    FLG bit 5 set
gzip_bad_header_crc            gzip     BAD_HEADER_CRC    0        1,109    FHCRC with bit 0 flipped
gzip_bad_crc                   gzip     BAD_DATA_CHECK    4,000    2,107    CRC-32 trailer with bit 31 flipped
gzip_bad_isize                 gzip     BAD_LENGTH_CHECK  4,000    2,108    ISIZE one too large
=============================  =======  ================  =======  =======  ==================================================================================

The good cases cover the decoder's corners as follows:

* ``worst_table`` sends 286 lit/len lengths and 30 distance lengths. The
  lit/len code has one code each of 1 to 6 bits, 8 of 11 bits, 16 of 12 bits
  and 256 of 15 bits, and both codes are complete. The block carries 6,000
  bytes of text and a sweep of every literal, every length code and every
  distance code at its lowest and highest value, with the shortest codes on
  the most frequent symbols.
* ``dynamic_far`` gives distance code 29 a 15-bit code, so a match at
  distance 32,768 takes 28 bits for its distance, and in its last block also
  gives lit/len symbol 285 a 15-bit code.
* ``single_code_sets`` holds a block whose only lit/len code is the one-bit
  end of block, a block of literals with an empty distance set, and a block
  whose only distance code is one bit long. zlib accepts all three.
* ``repeat_across_boundary`` writes its code lengths as one sequence, so a
  zero repeat runs from the last lit/len lengths into the first distance
  lengths. The generator fails if no repeat crosses.
* The malformed cases other than wrapper faults, ``dist_too_far_first`` and
  the truncations follow a good dynamic block of 2,000 bytes of text, and
  most carry 32 random bytes after the fault.

Case fields
-----------

A case in ``corpus.json`` has ``name``, ``group``, ``wrapper``, ``verdict``,
``seed``, ``note`` and ``blocks``, and may have ``zlib`` or ``gzip`` header
fields over the defaults in ``wrappers``, ``trailer`` damage
(``check_xor``, ``size_add``), a ``tail`` of random bytes, and a ``cut``.

===================  ==========================================================
Block field          Meaning
===================  ==========================================================
type                 ``stored``, ``fixed``, ``dynamic`` or ``reserved``
final, end           BFINAL (default clear), end-of-block code (default written)
repeat               the block is written this many times, only the last one final
content              list of items, below
fault                ``header``: the stream goes bad in this block's header
litlen, dist         chosen lengths: ``runs`` of [length, count] from symbol 0,
                     or ``counts`` per length spread by frequency with ``pin``
hlit, hdist          raw field values, larger than the code needs if wanted
cl_lengths           the 19 code-length code lengths, in symbol order
cl_prefix            code-length symbols sent before the real ones
zero_run_overrun     the last zero run is sent as one symbol 18 this much longer
split                code lengths run-length coded per code (default) or as one
stop                 end the block after ``cl_lengths`` or after all ``lengths``
length, nlength      stored LEN and NLEN in place of the true values
pad                  value of the bits that align a stored block
require              header facts that must hold, such as ``hlit``
===================  ==========================================================

Content items are ``text`` and ``random`` (bytes, or a [low, high] range,
matched by the LZ77 matcher), ``literals`` (text without matches),
``match`` with ``repeat``, ``distance_sweep`` [first, last] with
``sweep_length``, ``lead`` and ``repeat`` (``lead`` plus the distance in
literals before each group of matches), ``symbol_sweep``, and the raw items
``length`` (a length symbol with no distance), ``litlen_symbol``,
``dist_symbol`` and ``bits``.

Runs
----

Both sets were built with Python 3.11.7 and zlib 1.3.1 on one core, several
times each.

=====  =======  ============  ==========  ================================================================
Set    Streams  Stream bytes  Wall time   Digest (SHA-256 over names and stream digests)
=====  =======  ============  ==========  ================================================================
full       223    19,254,270  16 to 20 s  dabc9ae696747823bddacfb2bd1b177d0a1da409d0ad14397f44faf280af9eaf
ci          70       255,226  7 to 10 s   9f1e67627074d21b55e27cc9c5175e03212669fdfbd931992e76591f61cf6dc4
=====  =======  ============  ==========  ================================================================

The first complete ci run failed five streams, and zlib's verdicts showed
the cause::

    FAIL distance_sweep_dynamic: zlib says BAD_DIST_CODE (Error -3 while decompressing data: invalid distance code), intended OK
    FAIL distance_sweep_fixed: zlib says DIST_TOO_FAR (Error -3 while decompressing data: invalid distance too far back), intended OK
    FAIL dist_code_unused_half: zlib says MISSING_EOB (Error -3 while decompressing data: invalid code -- missing end-of-block), intended BAD_DIST_CODE

The sweep item had a ``length`` key, which the content parser read as a bare
length symbol, so every sweep was a run of length symbols without
distances. The sweep length is now ``sweep_length`` and an item must name
exactly one kind of content. The blocks that stop before their end of block
had no end-of-block code at all, which zlib rejects before the intended
fault. The end-of-block code is now always counted when the lengths are
built.

With those fixed the ci set passed at 398,803 bytes, too close to its 400 KB
bound. We moved the two largest cases (``stored_max`` and ``long_split``) to
the full set only, put a smaller split-stream case and a smaller stored mix
in the ci set, and took ``table_4k_l1_raw`` in place of
``table_64k_l1_raw``.

================================  =======  ======
ci set                            Before   After
================================  =======  ======
stream bytes                      398,803  255,226
storage-like ratio                2.101    2.247
================================  =======  ======

Each check was seen to fail once on a copy of ``corpus.json`` passed with
``--config``, or on a changed copy of the generator in memory:

* ``fixed_dist_30`` intended as ``BAD_LITLEN_CODE`` gives
  ``FAIL fixed_dist_30: zlib says BAD_DIST_CODE (...), intended BAD_LITLEN_CODE``
  and exit code 1, and ``truncated_after_block`` intended as ``OK`` fails the
  same way with ``zlib says TRUNCATED (no stream end)``.
* With two random streams in place of ``text_48k_l9_gzip`` the ci set gives
  ``storage-like ratio 1.200 is below 2.0`` and
  ``ci set is 438988 bytes compressed, over 409600``.
* Without ``zlib_bad_window`` it gives
  ``no malformed stream ends in ['BAD_WINDOW']``.
* Without ``mixed_24k_l6_raw`` and with a misspelt stream name it gives
  ``storage-like streams lack kind ['mixed']`` and
  ``text_6k_l9_zlbi: named in the ci set but not a stream``.
* A duplicate case name and an ``OK`` case with verdict ``TRUNCATED`` give
  ``name used twice`` and ``verdict TRUNCATED in group crafted``.
* One flipped bit in the intended output of ``distance_runs`` gives
  ``zlib output differs from the intended output``, and one in the good
  output of ``fixed_dist_30`` gives
  ``zlib output before the fault differs from the good output``.
* A missing configuration file gives exit code 2.

Not covered
-----------

* Storage-like bytes, ratios and digests change with the zlib release. The
  checks run on any release, but the figures above are for 1.3.1 only.
* No zlib header declares a window below 32 KB (CINFO below 7). zlib accepts
  such a header, and its verdict on a longer distance depends on how its
  output is buffered, so it gives no fixed reference.
* Lit/len symbol 284 with extra bits 31 (length 258 the long way) is not
  written. zlib decodes it as 258.
* A second gzip member is not written. zlib stops after the first member and
  leaves the rest unused, as for ``trailing_bytes``.
* The corpus has not yet been run through the reference model or the RTL.

Flushed streams
---------------

Commit: 5fb298e

A review of the table builder's fill rate showed that streams ending a
dynamic block every 8 KB, as a store writing 8 KB records with a flush
does, are the worst case for table rebuilds, and the corpus had none. Four
streams were added to the full set from existing items: ``text_320k`` at
level 6 in zlib, ``csv_640k`` raw and ``mixed_768k`` in gzip with a full
flush every 8,192 bytes, and ``text_320k`` raw with a partial flush, which
adds an empty fixed block after each 8 KB. The full set is now 227 streams,
20,182,114 bytes compressed, storage-like ratio 2.435. The CI set is
unchanged (digest ``9f1e6762...``)::

  set full, zlib 1.3.1, 227 streams, 20182114 bytes compressed
  storage-like ratio 2.435 total, 2.359 mean of 166 streams
  corpus full: PASS, 0 failures
