Link training
=============

Each end of the link trains its own receiver against patterns that the other
end sends unprompted. A receiver is locked once every lane sits at the centre
of its eye and all lanes are aligned to the frame lane, bit and word. An end
sends frames only while its own receiver is locked and the peer shows that its
receiver is locked too. This note gives the patterns, the lock algorithm and
the figures that verification checks.

Patterns
~~~~~~~~

Both patterns repeat every 16 bits, which is four words. Word ``k`` of a
period carries pattern bits ``4k+3`` to ``4k``, bit ``4k`` first on the wire,
and every lane sends the same pattern in step, the frame lane included.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Pattern
     - Value
     - Sent by an end whose receiver is
   * - training
     - ``0x155B``
     - not locked
   * - locked
     - ``0x2B4D``
     - locked, while the peer is not yet seen locked

We chose them for these properties:

* No word of either pattern is ``0000`` or ``1111``, so a pattern word on the
  frame lane can never be taken for idle or for the start of a frame.
* Each has eight ones, runs of at most three equal bits and 12 transitions a
  period, so every tap of the delay sweep sees edges on every lane.
* All 32 rotations of the two patterns are distinct, with at least six bits
  between any two of them. A window of 16 received bits therefore tells the
  pattern and its bit phase without doubt, even with two bits in error.

Link states
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - State
     - Sent
     - Left when
   * - ``TRAIN``
     - training pattern
     - the own receiver locks (to ``LOCKED``)
   * - ``LOCKED``
     - locked pattern
     - the peer is seen locked (to ``FRAMES``), or the own receiver drops
       (to ``TRAIN``)
   * - ``FRAMES``
     - frames and idle words
     - the peer is seen training (to ``LOCKED``), or the own receiver drops
       (to ``TRAIN``)

A pattern is always sent in whole periods, and the transmitter leaves
``FRAMES`` only between frames. ``LOCKED`` lasts at least eight periods
(32 words), because the peer needs seven words to recognize the pattern and
an end that went straight on to idle words would leave it waiting. The receiver sees the peer as training or as
locked when the frame lane shows four consecutive words of a word-aligned
rotation of that pattern, with every data lane equal to the frame lane. A
frame that passes its CRC also counts as the peer being locked. ``tx_up`` is
high in ``FRAMES``, and ``rx_up`` while the receiver is locked.

If one end loses its receiver it goes back to ``TRAIN``. The other end, still
locked, sees the training pattern and answers with the locked pattern, which
the first end trains on as well. So neither end waits for the other to act
first.

Receiver lock
~~~~~~~~~~~~~

The receiver runs these steps after every reset of the rx domain. A step that
fails starts again from the delay sweep.

1. **Edge clock start-up.** The forwarded clock drives the receive edge
   clock through ``ECLKSYNCB``, and ``CLKDIVF`` divides it by two for the
   word clock. The start-up sequencer in the management clock holds
   ``CLKDIVF`` and the ``IDDRX2F`` cells in reset, stops the edge clock,
   releases the reset while the clock is stopped and then restarts it. This is
   the sequence of the ECP5 high-speed I/O technical note, and it gives the
   edge clock and the word clock a known phase. The sequencer then waits for
   the divided clock to toggle, and tries again every 10 us until it does.
2. **Delay sweep.** Every lane has a ``DELAYF`` in dynamic mode. All lanes
   step together from tap 0 to tap 127. At each tap the receiver waits 8 words
   and then checks 64 words. A tap is good on a lane when every word equals
   the word four earlier and the 16-bit window is not constant. The eye of a
   lane is its longest run of good taps, and its centre is the first good tap
   plus half the run. A lane whose longest run is below 8 taps fails the
   sweep.
3. **Return.** ``LOADN`` puts every delay back to tap 0, and each lane steps
   up to its own centre.
4. **Bit and word alignment.** The receiver captures a 16-bit window of every
   lane in the same word and finds, by comparing it with all 16 rotations of
   both patterns, its pattern and its phase ``p`` (the pattern bit that is the
   oldest bit of the window). Every lane must show the same pattern. The frame
   lane is delayed by ``s_f = 2 + ((p_f - 2) mod 4)`` bits, which puts a
   multiple of four pattern bits at the start of each word. Lane ``l`` is
   delayed by ``s_l = s_f + d_l``, where ``d_l`` is ``p_l - p_f`` taken
   modulo 16 into the range -8 to 7. The alignment fails if any ``d_l`` is
   outside -2 to 2. Each lane keeps five words of history, so shifts of 0 to 7
   bits are available.
5. **Verify.** For 16 words every aligned lane must equal the frame lane, and
   no aligned frame-lane word may be ``0000`` or ``1111``. The receiver is
   then locked and ``RX_RELOCKS`` counts one.

Taps and skew
~~~~~~~~~~~~~

We take the nominal ``DELAYF`` step as 25 ps, so the 128 taps span 3.2 ns,
about 1.9 bit times at 600 Mb/s. Every lane therefore sees at least one whole
eye in the sweep wherever the board puts it, and the lock does not depend on
the exact step. A lane may centre in the first or the second eye of the sweep,
which moves it by one bit against the other lanes. With the board skew of up
to one bit time that makes at most two bits, which is the limit of step 4.
The register ``RX_LANE_DELAY`` of each lane holds the trained tap in bits 6:0
and the alignment shift ``s_l`` in bits 11:8.

Loss and relock
~~~~~~~~~~~~~~~

The receiver is reset, and trains again from step 1, on either of these:

* **Loss of the forwarded clock.** The management clock watches a bit of a
  counter in the word clock that toggles every 107 ns. Sixteen management
  cycles (640 ns) without a toggle end the lock.
* **Loss of framing.** A run of 8 errors with no good frame and no pattern
  match in between. An error is a frame dropped on its CRC, a frame cut short
  by a word that is neither idle nor a start, a frame whose length is above
  512, or a word between frames that is neither idle, a start nor a pattern
  word.

Either loss pulses ``rx_lost`` in the core clock and sets the link-lost
interrupt. The relock budget from the clock's return is below 0.1 ms, against
the specification's 1 ms:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Step
     - Time
   * - clock seen by the next start-up attempt
     - 10 us
   * - edge clock start-up and toggle check
     - 2 us
   * - delay sweep, 128 taps of 76 words at 6.67 ns
     - 65 us
   * - return to the centres and alignment
     - 4 us
   * - total
     - 81 us

The peer trains in parallel on the training pattern that this end sends while
it is not locked, so the link is up again within the same budget. The loopback
testbench, which checks 16 words a tap instead of 64, relocks 35 us after the
clock returns. The top-level testbench, with the full sweep, has the link up
both ways 71 to 81 us after the clock returns and 73 us after framing is
restored (top-level simulation record, 7befa45).
