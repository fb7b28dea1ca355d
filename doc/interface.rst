Ravine-TMX interface
====================

This document gives everything that can be seen at the ports and registers of
``ravine_tmx``, with the cycle timing that a testbench needs. Times are in
``core_clk`` cycles unless a clock is named. "Edge" means a rising edge.

Ports
-----

All ports are synchronous to the clock in the table. Resets are active low and
asynchronous at the port. Each is synchronized inside the block by two flops in
its own domain.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     - \-
     - west
     - core clock, 1.0 GHz, also the transmit lane clock
   * - ``rx_clk0`` .. ``rx_clk3``
     - in
     - 1
     - \-
     - west
     - recovered receive clock of lane n, 1.0 GHz ±200 ppm
   * - ``pclk``
     - in
     - 1
     - \-
     - north
     - APB clock, 100 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - west
     - core domain reset
   * - ``rst_rx0_n`` .. ``rst_rx3_n``
     - in
     - 1
     - async
     - west
     - receive side reset of lane n
   * - ``rst_apb_n``
     - in
     - 1
     - async
     - north
     - APB bridge reset
   * - ``lane_rxn_data[31:0]``, ``lane_rxn_ctrl``
     - in
     - 33
     - ``rx_clkn``
     - west
     - receive lane word
   * - ``lane_txn_data[31:0]``, ``lane_txn_ctrl``
     - out
     - 33
     - ``core_clk``
     - west
     - transmit lane word
   * - ``fab_rx_data[511:0]``
     - out
     - 512
     - ``core_clk``
     - east
     - fabric receive bytes
   * - ``fab_rx_valid[63:0]``
     - out
     - 64
     - ``core_clk``
     - east
     - byte valid, bit b for ``fab_rx_data[8b+7:8b]``
   * - ``fab_rx_slot[7:0]``
     - out
     - 8
     - ``core_clk``
     - east
     - slot number of the word on ``fab_rx_*``
   * - ``fab_tx_data[511:0]``
     - in
     - 512
     - ``core_clk``
     - east
     - fabric transmit bytes
   * - ``fab_tx_ready``
     - out
     - 1
     - ``core_clk``
     - east
     - the data sampled two edges later is taken
   * - ``fab_tx_slot[7:0]``
     - out
     - 8
     - ``core_clk``
     - east
     - slot of the data sampled two edges later
   * - ``probe_data[127:0]``, ``probe_valid``
     - in
     - 129
     - ``core_clk``
     - east
     - probe sample
   * - ``trig_in``
     - in
     - 1
     - ``core_clk``
     - north
     - trigger request, sampled every cycle
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 3
     - ``pclk``
     - north
     - APB control
   * - ``apb_paddr[15:0]``, ``apb_pwdata[31:0]``
     - in
     - 48
     - ``pclk``
     - north
     - APB byte address and write data
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - 34
     - ``pclk``
     - north
     - APB response
   * - ``scan_en``, ``scan_in[12:0]``
     - in
     - 14
     - per chain
     - south
     - scan enable and chain inputs, unused in the RTL
   * - ``scan_out[12:0]``
     - out
     - 13
     - per chain
     - south
     - chain outputs, tied low in the RTL

Every output is driven straight from a register, except ``scan_out``, which is
tied low until scan insertion connects it to the last flop of its chain.

Each transmit lane drives its 33 outputs from registers of its own, and no
register drives the outputs of two lanes. This holds for ``lane_txn_ctrl`` too,
although the four control bits always carry the same value. The registers can
then sit in their lane group by the pins, and the abutting PHY sees lane-to-lane
output skew from the lane groups alone, not from a register that reaches across
the west edge.

Port timing and loads
^^^^^^^^^^^^^^^^^^^^^

Budgets bind in ``func``. Lane budgets count from the clock pin, because the
PHY abuts the block and launches and captures on the clock as it leaves the PHY.
All other budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Load
   * - ``lane_rxn_*``
     - ``rx_clkn``
     - 450 ps
     - \-
     - \-
   * - ``lane_txn_*``
     - ``core_clk``
     - \-
     - 450 ps
     - 2 fF
   * - ``fab_*``, ``probe_*``, ``trig_in``
     - ``core_clk``
     - 550 ps
     - 550 ps
     - 4 fF
   * - ``apb_*``
     - ``pclk``
     - 4.0 ns
     - 4.0 ns
     - 4 fF
   * - ``scan_en``
     - ``core_clk``
     - 400 ps
     - \-
     - \-
   * - ``scan_in[c]``, ``scan_out[c]``
     - the clock of chain c
     - 400 ps
     - 400 ps
     - 4 fF

Every input, the clocks included, is driven by a ``BUFx4_ASAP7_75t_L``. In
``shift`` all six clocks run at 10 ns, ``scan_en`` is held at 1, and the scan
ports keep the budgets above. The other ports are given 2.0 ns in ``shift``,
the lanes included, and there every budget counts from the mean clock arrival,
because the tester, not the PHY, drives and samples the lanes.
Chains 0 to 7 run on ``core_clk``, 8 to 11 on ``rx_clk0`` to ``rx_clk3``, and 12
on ``pclk``.

Link words
----------

A lane word is 32 data bits and a control flag. Lane n carries link bytes 4n to
4n+3 of the 16-byte link word, with byte 4n in bits 7:0.

.. list-table::
   :header-rows: 1

   * - Word
     - ``ctrl``
     - ``data``
   * - data
     - 0
     - four link bytes
   * - IDLE
     - 1
     - ``32'h0000_0007``
   * - SKIP
     - 1
     - ``32'h0000_001C``
   * - ALIGN
     - 1
     - ``32'h0000_007C`` with bits 9:8 set to the lane number

A control word with any other value is treated as IDLE. An ALIGN whose lane
number is not the lane it arrives on is also treated as IDLE and sets the sticky
status bit ``lane_order``. Control words are sent on all four lanes in the same
cycle.

Transmit schedule
^^^^^^^^^^^^^^^^^

Words are numbered from each ALIGN, which is word 0. For each cycle with the
transmit direction running, the word is chosen in this order:

1. ALIGN, if it is the first word after the direction started (transmit enable
   set, or the core leaving reset with transmit enable set), or if its word
   number is 16,384 or more and the transmit slot counter is at 0 (a round
   boundary).
2. SKIP, if the word number is a nonzero multiple of 2,048.
3. Otherwise a slot word, which carries transmit slot ``s`` and advances the slot
   counter to ``s + 1``, or to 0 after slot ``SLOTS - 1``. A counter above
   ``SLOTS - 1``, after ``SLOTS`` is lowered while the direction runs, counts
   on to 255 and then to 0.

With the direction stopped, every lane sends IDLE. The transmit slot counter
restarts at 0 with each ALIGN. Because ALIGN waits for a round boundary, a round
is never cut short.

Receive direction
^^^^^^^^^^^^^^^^^

Each lane's elastic buffer drops IDLE words, and drops a SKIP word when it holds
four or more words by its write side's count. The deskew FIFOs never store SKIP.
After reset, after receive enable is set and after a loss of alignment, each lane
discards words up to its next ALIGN. When every lane holds an ALIGN at its head,
the four ALIGNs are popped together, the receive slot counter is set to 0 and the
lanes are aligned. From then on the deskew pops one word from every lane in each
cycle in which every lane holds a word. A popped ALIGN restarts the receive slot
counter at 0. A popped data word is slot ``s`` and advances the counter like the
transmit one.

Loss of alignment sets the sticky status bit ``align_lost``, flushes the deskew
FIFOs and starts the ALIGN hunt again. It is caused by any of:

* a write into a full deskew FIFO (``DESKEW_DEPTH + 3`` entries) at an edge
  with no pop,
* a pop in which some lanes hold ALIGN and others data,
* at the edge on which the last lane's ALIGN is written, any lane holding more
  than ``DESKEW_DEPTH`` words behind its ALIGN,
* an elastic buffer leaving the running state (a reset of either side).

Each of these sets ``align_lost`` only while receive is enabled, whether the
lanes were aligned or still hunting.

With lanes skewed by whole words on a common clock, a skew of ``DESKEW_DEPTH``
words aligns and one more word is flagged. The two spare entries absorb holes on
a late lane after alignment.

Front-end timing
^^^^^^^^^^^^^^^^

The receive latency limit counts from the deskew pop. For a testbench that needs
the pop edge, the lane front end works as follows.

1. The lane port is sampled into the lane input register at an ``rx_clkn`` edge.
2. At the next ``rx_clkn`` edge the word is written into the elastic buffer and
   the write pointer advances (unless the word is dropped).
3. The Gray write pointer passes two ``core_clk`` flops. The read side counts a
   word from the edge after the second flop has loaded it.
4. At each core edge at which the read side counts one or more words, it loads
   the oldest into its output register and advances its read pointer. At other
   edges it loads a hole.
5. At the next core edge the word is written into the deskew FIFO.
6. The pop takes place at the first core edge at which every FIFO holds a word.
   That edge loads the deskew output register (stage R0).

The write side counts words against the read pointer after two ``rx_clkn``
flops in the same way.

Fabric ports
------------

Receive
^^^^^^^

A data word popped at edge e leaves on ``fab_rx_*`` after edge e + 4. Its
receive descriptor for link byte i (0 to 15) is byte i of receive table entry
``s``. A descriptor with bit 7 set writes link byte i to fabric byte
``descriptor[5:0]`` and sets ``fab_rx_valid`` for that byte. Bit 6 of every
descriptor is ignored. When two link bytes
of one word name the same fabric byte, the higher-numbered link byte is taken.
Fabric bytes that no link byte names are zero with their valid bit clear.
``fab_rx_slot`` is ``s``. In a cycle with no data word (a hole, a popped ALIGN,
receive disabled, unaligned, or the core in reset) all of ``fab_rx_valid``,
``fab_rx_data`` and ``fab_rx_slot`` are zero. A slot whose descriptors are all
free still counts, and shows with no valid bit set.

Transmit
^^^^^^^^

``fab_tx_ready`` and ``fab_tx_slot`` are registered outputs. The values that
appear after edge e describe the ``fab_tx_data`` sampled at edge e + 2. The
fabric therefore samples them at edge e + 1 and drives the data for that slot
after the same edge. ``fab_tx_ready`` is high exactly for cycles that carry a slot
word. It is low for ALIGN, SKIP and IDLE cycles, while transmit is disabled or
the core is in reset, and for every cycle before the first ALIGN after the
direction starts. ``fab_tx_slot`` is zero when ``fab_tx_ready`` is low.

Link byte i of slot ``s`` comes from the transmit descriptor in byte i of
transmit table entry ``s``. With bit 7 set, the byte is ``fab_tx_data`` byte
``descriptor[5:0]``, and several link bytes may name the same fabric byte. With
bit 7 clear, the byte is free and carries trace.

Fabric data sampled at edge e leaves on ``lane_tx*`` after edge e + 4. The
transmit latency is therefore four cycles.

Probe and trigger
-----------------

``probe_data`` is eight 16-bit words, word k in bits 16k+15:16k. A sample is
taken at each edge with ``probe_valid`` high while probe capture is enabled and
the core is out of reset. ``trig_in`` is sampled at every edge and is a trigger
request in each cycle in which it is high.

A ``CTRL`` write with bit 5 (``soft_trigger``) set makes a soft trigger. It is a
trigger request taken under the same rules as ``trig_in``, and it gives the same
trigger record, ``TRIG_PTR`` and window. It counts as a request sampled at the
edge at which the write takes effect, which is the edge at which the other
``CTRL`` bits of the write take their new values. Those bits act as in any
``CTRL`` write. A sample enabled by the same write is taken from the next edge
on.

Trace format
------------

Trace words are 128 bits. Bits 127:126 give the kind and bit 125 the source.
Records start at a word boundary. A record takes one word, or two when its type
needs a continuation word, which is the very next word of the same source.
A skip at the egress or a drop at the downstream FIFO can split a two-word
record, so a reader discards a first word that the next word of its source does
not continue, and a continuation word without its first word.

.. list-table::
   :header-rows: 1

   * - Bits 127:126
     - Kind
   * - 00
     - idle, never written to the ring
   * - 01
     - first word of a record
   * - 10
     - continuation word
   * - 11
     - reserved, treated as idle

Bit 125 is 0 for local trace and 1 for downstream trace. The transmitter always
sends 0. ``rx_trace`` sets it on every word it receives.

In the first word, bits 124:122 give the record type.

.. list-table::
   :header-rows: 1

   * - Type
     - Record
     - First word, bits 121:0
     - Continuation word, bits 124:0
   * - 0
     - sample
     - 121:114 bitmap of changed words, 113:98 delta time, then the changed
       words in ascending order from 97:82 down to 17:2, at most six
     - changed words seven and eight, 124:109 and 108:93
   * - 1
     - key
     - 121:90 absolute time, 89:10 words 0 to 4, word 0 in 89:74
     - words 5 to 7 in 124:77, word 5 in 124:109
   * - 2
     - overflow
     - 121:106 samples dropped, saturating at 65,535
     - none
   * - 3
     - drop
     - 121:106 downstream words dropped, saturating at 65,535
     - none
   * - 4
     - trigger
     - 121:90 absolute time of the trigger cycle
     - none

Unused bits are zero. A sample record with seven or eight changed words takes a
continuation word. The absolute time is 0 at the third core edge at which
``rst_core_n`` is sampled high after its release, and counts core edges from
there, modulo 2\ :sup:`32`. The delta time is the number of cycles since the
previous sample or key record.

Compression rules
^^^^^^^^^^^^^^^^^

* Each sample is compared word by word with the last sample written (a key or a
  sample record). A sample with no changed word writes nothing.
* The first record after ``probe_enable`` is set, and the first after capture is
  started, is a key record. Samples dropped before capture starts are not
  reported in the new capture.
* After a key record at most 255 sample records follow; the next record is
  written as a key.
* A sample whose delta time would exceed 65,535 is written as a key record.
* A sample that does not fit into the local FIFO is dropped and counted. When
  the next sample fits, an overflow record with the count is written, followed at
  once by a key record for that sample.
* A sample fits when the local FIFO, counted at the start of the cycle before
  the merge takes a word, has room for the sample's words and one entry more.
  An overflow record and the key that follows it are written in the same cycle
  and need room for three words and one more. A trigger record written in the
  same cycle takes that one entry more.
* A sample with no changed word writes nothing, even while an overflow record
  is waiting.
* One FIFO entry is reserved for the trigger record. A trigger request is latched
  while the ring is running and no trigger is pending or in its window. The
  trigger record carries the time of the cycle in which ``trig_in`` was high. It
  is written ahead of the sample taken in the cycle of the request, into the
  reserved entry if needed, so that sample is one of the ``POST_COUNT`` words.
  Later requests are ignored until capture is started
  again.

Merge and egress
^^^^^^^^^^^^^^^^

Local words (from the compressor) and downstream words (from ``rx_trace``) wait
in their own FIFOs of 16 words. In each cycle the merge takes one word,
alternating between the two FIFOs when both hold words, and writes it to the ring
while capture runs. It never waits for the link. A downstream word that finds its
FIFO full is dropped and counted. A drop record with the count, with source bit
1, is queued ahead of the next downstream word that fits.

When both FIFOs hold words, the merge takes from the one it did not take from
last. A downstream word is dropped when its FIFO, counted at the start of the
cycle before the merge takes a word, lacks room for it and any drop record
waiting ahead of it, and a drop record takes an entry. Beyond that, how local
and downstream words that arrive close together interleave is free.

While forwarding is enabled, each local word that the merge takes is also offered
to the egress FIFO of 16 words. If it is full the word is skipped and counted,
and the egress takes nothing more until the first word of the next key record.
Every local word refused in that time is counted too. When forwarding is
switched on, the egress starts at the next key record, and the words before it
are not counted.
Downstream words never enter the egress.

Trace on the link
^^^^^^^^^^^^^^^^^

Trace travels in the free bytes of slot words, in ascending byte order, as
16-byte words with byte j holding bits 8j+7:8j. Framing restarts at every ALIGN.
``tx_trace`` takes a word from the egress FIFO when it starts a word, or sends an
idle word if the FIFO is empty. It keeps the word until its last byte has been
sent. A word cut short by ALIGN, an idle word included, is sent again from byte
0 after the ALIGN.
``rx_trace`` discards a part-received word at ALIGN, drops idle words and sets the
source bit on the rest.

Ring and trigger window
^^^^^^^^^^^^^^^^^^^^^^^

The ring holds 1,024 words. Setting ``CTRL.capture`` from 0 to 1 clears the
write pointer and the wrapped flag and starts capture (state running). In the
running state words are written at the write pointer, which wraps freely. When
the local trigger record is written, its address is kept in ``TRIG_PTR``, the
state becomes triggered, and exactly ``POST_COUNT`` further words are written
before the state becomes stopped. With ``POST_COUNT`` at 0 the trigger record is
the last word written. ``wrapped`` is set when the write pointer rolls over from
1,023 to 0. Only a local trigger record starts the window.
Clearing ``CTRL.capture`` stops capture at once (state idle). In the idle and
stopped states the ring can be read over APB.

APB
---

The APB port follows APB3 with wait states. ``apb_pready`` is low until the
access completes. Addresses are byte addresses and bits 1:0 are ignored. The
bridge samples ``apb_paddr``, ``apb_pwrite`` and ``apb_pwdata`` once per
access, when it sends the request to the core side. That is the first ``pclk``
cycle of the access, or, for an access that directly follows the previous one,
the cycle in which the previous request and acknowledge have both returned low.
APB3 requires the master to hold the three until ``apb_pready``, and a change
after they are sampled is ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 31:8 ``24'h52_54_58``, 7:0 ``DESKEW_DEPTH``
   * - 0x0004
     - ``CTRL``
     - RW, WO
     - 0 ``rx_enable``, 1 ``tx_enable``, 2 ``capture``, 3 ``forward``, 4
       ``probe_enable``, 5 ``soft_trigger`` (WO, reads 0, release 1.1)
   * - 0x0008
     - ``STATUS``
     - RO, W1C
     - 0 ``aligned``, 1 ``align_lost`` (W1C), 2 ``lane_order`` (W1C), 5:4 ring
       state (0 idle, 1 running, 2 triggered, 3 stopped), 6 ``wrapped``, 11:8
       elastic buffer of lane n running
   * - 0x000C
     - ``SLOTS``
     - RW
     - 7:0 number of slots minus 1
   * - 0x0010
     - ``POST_COUNT``
     - RW
     - 9:0 words written after the trigger record
   * - 0x0014
     - ``RING_WPTR``
     - RO
     - 9:0 next ring address to be written
   * - 0x0018
     - ``TRIG_PTR``
     - RO
     - 9:0 ring address of the trigger record
   * - 0x001C
     - ``OVERFLOWS``
     - RO
     - 15:0 samples dropped, 31:16 downstream words dropped, both saturating
   * - 0x0020
     - ``EGRESS_SKIPS``
     - RO
     - 15:0 local words skipped by the egress, saturating
   * - 0x1000 + 16e + 4k
     - receive table
     - RW
     - bits 32k+31:32k of entry e
   * - 0x2000 + 16e + 4k
     - transmit table
     - RW
     - bits 32k+31:32k of entry e
   * - 0x4000 + 16w + 4k
     - ring
     - RO
     - bits 32k+31:32k of ring word w

Registers reset with the core. ``CTRL``, ``SLOTS`` and ``POST_COUNT`` reset to
0. Counters clear when capture starts.

Table access
^^^^^^^^^^^^

A table entry is written with four writes. Writes with k = 0 to 2 load a staging
register shared by both tables. The write with k = 3 commits the 128-bit entry
{``wdata``, staging word 2, staging word 1, staging word 0} to entry e of the
addressed table. A read returns the stored entry's bits. A table can be accessed
only while its direction is disabled (``rx_enable`` for the receive table,
``tx_enable`` for the transmit table). Otherwise the access ends with
``apb_pslverr`` high, a write changes nothing (staging words included), and a
read returns 0.

Ring access
^^^^^^^^^^^

A ring read while the state is running or triggered, and any ring write, ends
with ``apb_pslverr`` and read data 0.

Errors
^^^^^^

An address that is not listed above ends with ``apb_pslverr`` and read data 0,
and a write there changes nothing. A write to a read-only register other than
``STATUS`` is ignored with no error.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two link bytes of one receive word name the same fabric byte
     - The higher-numbered link byte is written. The valid bit is set once.
   * - Several transmit descriptors name the same fabric byte
     - Each of those link bytes carries that fabric byte.
   * - Table access while its direction runs
     - Error response, no change.
   * - Ring read while capture runs
     - Error response, read data 0.
   * - Ring full of unread words while capture runs
     - The oldest word is overwritten and ``wrapped`` is set.
   * - Trigger while a trigger is pending or in its window
     - Ignored.
   * - Trigger while the ring is idle or stopped
     - Ignored.
   * - Soft trigger and ``trig_in`` at the same edge
     - One trigger.
   * - Soft trigger in the write that sets ``CTRL.capture`` from 0 to 1
     - Ignored, because the ring is not running at that edge. Capture is
       started by one write and triggered by a later one.
   * - Soft trigger while a trigger is pending or in its window
     - Ignored.
   * - APB access while the core is in reset
     - Error response, read data 0, as judged below.
   * - ``CTRL`` write while the core is in reset
     - Error response, as judged below. A soft trigger in it is not taken.
   * - Core reset during an APB access
     - Error response, as judged below. A late completion is ignored.
   * - APB access in the first ``pclk`` cycle after ``rst_apb_n`` is released
     - Served normally.
   * - Setting ``tx_enable`` while the transmit direction stops
     - The direction restarts with ALIGN.
   * - Local and downstream words both waiting at the merge
     - Taken alternately, one word per cycle.

An access is judged when its request reaches the core side, two to three core
cycles after the access starts. It ends with an error if the synchronized core
reset is asserted then, or asserts before ``csr`` answers, and is served normally
otherwise.

Resets
------

A reset pulse must last at least three periods of its domain's clock, and that
clock must run while the reset is asserted. The table gives what each reset
alone does.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_core_n``
     - All core logic and registers return to their reset values. Transmit lanes
       send IDLE and ``fab_tx_ready`` is low. ``fab_rx_*`` are zero. Probe
       samples and triggers are ignored. Each elastic buffer is reset through its
       handshake. Table and ring contents are kept. An APB access ends with an
       error as given in `Requests that meet`_.
   * - ``rst_rxn_n``
     - Lane n's receive side stops and its words are dropped. Its elastic buffer
       is reset through the handshake, so the deskew loses alignment and all
       lanes realign on the next ALIGN. Other domains continue.
   * - ``rst_apb_n``
     - Both halves of the APB bridge return to idle. An access in progress is
       abandoned. Core registers are kept.

Elastic buffer reset handshake
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each side of an elastic buffer has a state sent to the other side as two bits
through two-flop synchronizers. Every step changes one bit except settle to stop,
which changes both, so the other side can see 00 or 11 for one cycle. Either
leads only where 01 or 10 would, and the seven-cycle wait in stop keeps it from
clearing a pointer in use.

.. list-table::
   :header-rows: 1

   * - State
     - Bits (stop, clear)
     - Pointer
     - Leaves when
   * - run
     - 00
     - active
     - own reset, or the other side's stop bit seen: to stop
   * - stop
     - 10
     - frozen
     - seven cycles spent in stop out of own reset, however stop was entered,
       and the other side's stop bit seen: to cleared, and the pointer is
       cleared
   * - cleared
     - 11
     - zero
     - own reset: to stop. The other side's clear bit seen: to settle
   * - settle
     - 01
     - active
     - own reset, or the other side seen in stop: to stop. The other side's stop
       bit seen low: to run

Each side's reset value is stop. The seven-cycle wait in stop lets a stop bit
left over from the other side's last pass through cleared die out before it is
taken as a new stop, because a side that cleared on such a stale bit would clear
its pointer while the other side counts against it. The state bits leave one
cycle after the state register, so a cleared pointer is on its way through the
synchronizer before its clear bit. The pointers themselves have no reset. They
are cleared by the step from stop to cleared, so a reset alone never moves a
pointer that the other side may still be reading. A side uses the other's pointer only in settle and run. The buffer
restarts empty, and neither side reads a pointer that has not been cleared. A
receive side outside run and settle drops its words.
