LVDS card links
===============

Each card link has a forwarded clock pair and two data pairs at 400 Mb/s. The
FPGA side gears every pair 4:1 with ODDRX2F or IDDRX2F onto a 100 MHz SCLK, so
one SCLK cycle (a beat) carries four bits on each data pair. A frame is 100
beats (1 µs, 800 bit slots). The two output links send from ``sclk_tx``, and
the input link receives on ``sclk_rx``, which is divided from the card's own
clock.

Frame
-----

A frame is 50 words of 16 bits. Word ``w`` occupies beats ``2w`` and ``2w+1``.
Pair 0 carries bits 15 to 8 of the word and pair 1 bits 7 to 0, each most
significant bit first, so beat ``2w`` sends bits 15 to 12 on pair 0 and 7 to 4
on pair 1.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - sync, 0xF628
   * - 1
     - sequence number, one more each frame
   * - 2 to 17
     - samples of channels 0 to 15, 16-bit two's complement
   * - 18
     - CRC
   * - 19 to 49
     - idle, 0xAAAA

The CRC is CRC-16/CCITT-FALSE (polynomial 0x1021, initial value 0xFFFF, no
reflection, no final XOR) over words 0 to 17 in word order, each most
significant bit first.

The output links send a 200 MHz forwarded clock whose edges line up with the
data transitions at the pins, and the output card delays its data capture by a
quarter period. The input card sends its clock centred in the data eye.

Output link
-----------

The output stage writes each sample set into the link's FIFO as 16 words
``{channel, code}``. The link sends a frame request at beat 50, and a set that
is complete at beat 3 of the next frame goes into that frame. The FIFO is read
only from beat 38 to beat 2 and only while no whole set is waiting.

The link leaves live operation when ``fault_latched`` (synchronized into
``sclk_tx``) is high at beat 3, or when no whole set is there, which covers a
stopped or reset solver domain. It then ramps each channel from the last code
it sent, ``L``, over 10 frames. Frame ``k`` of the ramp (``k`` = 1 to 10)
carries ``rshr(L * 3277 * (10 - k), 15)``, so frame 10 is zero, and zero is
held afterwards. A running ramp always finishes. The link goes live again at
the first beat 3 with a whole set and ``fault_latched`` low.

Input link
----------

The receiver aligns words in the fabric. It keeps the last three nibbles of
each pair and compares the word at each of the four bit offsets with the sync
word every beat, so the CLKDIVF word-align input is not used. The first match
locks the offset and the frame position. A locked receiver drops back to the
search when word 0 of a frame is not the sync word. A frame whose CRC matches
is good, and its 16 samples are written to the crossing FIFO after the CRC
word.

The link is down after 300 beats (three frame slots) without a good frame, or
while a watchdog in ``clk_solver`` sees no edge of an ``sclk_rx`` divider for
16 cycles. The watchdog also holds the receiver logic in reset, so the search
starts afresh when the clock returns. ``rx_link_up`` is synchronized into
``clk_solver``.

Each output card toggles its heartbeat line once per good frame it receives.
``hb_ok`` of a card drops after 225 ``clk_solver`` cycles (3 µs) without an
edge.
