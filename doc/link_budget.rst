We size both links for 720 MB/s of decompressed output at the corpus's
compression ratio. The streams of the corpus that end OK give 46.6 MB of
output from 19.2 MB of input, a ratio of 2.43, so the inbound link carries
296 MB/s of job data. Jobs are taken as 64 KB of input, which gives 4,520
jobs a second.

Every frame costs 12 bytes of header and CRC and is padded to a whole word,
3 bytes inbound and 6 bytes outbound. A full data frame is therefore 525
bytes on the inbound link and 528 bytes on the outbound link. The tail frame
of a job changes the data figures by less than 0.1 MB/s.

The control traffic is counted on these terms:

* An ``ACK`` frame is counted for every 2,048 bytes of accepted payload, or
  every 4 us where that is more often, and never carried in the header of
  another frame. In practice most acknowledges ride on data frames, so this
  is an upper bound.
* The FPGA grants inbound credit in 2 KB steps, one job entry a ``CREDIT``
  frame. The ASIC is assumed to grant outbound credit in 2 KB steps too.
* Each end repeats its grants every 64 us, the outbound repeat holding four
  job entries.
* Replays are left out. At a bit error rate of 1e-12 they cost a few frames
  a day.

Inbound
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 22 14

   * - Frame
     - Payload
     - Wire bytes
     - Rate
     - MB/s
   * - ``DATA``
     - 512
     - 525
     - 579 k/s
     - 304.0
   * - ``DESC``
     - 16
     - 30
     - 4.5 k/s, one a job
     - 0.14
   * - ``ACK``
     - 0
     - 12
     - 352 k/s, per 2 KB of output
     - 4.22
   * - ``CREDIT``
     - 4
     - 18
     - 352 k/s, per 2 KB of output
     - 6.33
   * - ``CREDIT`` repeat
     - 4
     - 18
     - 15.6 k/s
     - 0.28
   * - Total
     -
     -
     -
     - 315.0

The inbound link is loaded to 70.0% of its raw 450 MB/s, a margin of 30%.
At the requirements' floor of 2:1 the data rises to 369.1 MB/s and the total
to 380.1 MB/s, 84.5% of the link, which still leaves 15.5%.

Outbound
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 22 14

   * - Frame
     - Payload
     - Wire bytes
     - Rate
     - MB/s
   * - ``DATA``
     - 512
     - 528
     - 1,406 k/s
     - 742.5
   * - ``STATUS``
     - 24
     - 36
     - 4.5 k/s, one a job
     - 0.16
   * - ``ACK``
     - 0
     - 12
     - 250 k/s, every 4 us
     - 3.00
   * - ``CREDIT``
     - 4
     - 18
     - 145 k/s, per 2 KB of input
     - 2.61
   * - ``CREDIT`` repeat
     - 16
     - 30
     - 15.6 k/s
     - 0.47
   * - Total
     -
     -
     -
     - 748.8

The outbound link is loaded to 83.2% of its raw 900 MB/s, a margin of 16.8%.
The ratio barely moves it, because the output is fixed at 720 MB/s and only
the statuses and inbound grants follow the input (83.3% at 2:1).

Ceiling
~~~~~~~

Once control traffic is taken off, the outbound link carries at most about
866 MB/s of payload. That is the ceiling of variant A. The system model runs
four engines over the corpus mix and reaches 857.4 MB/s with the outbound link
99% loaded, so the engines are never the limit at 720 MB/s. Variant B
delivers 663.5 MB/s in the same run. Both figures and their assumptions are
in the System model run record, section Rebuilt decode loop.
