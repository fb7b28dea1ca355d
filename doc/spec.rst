Ravine-TMX specification
========================

Ravine-TMX joins one four-lane SerDes link to the emulation fabric of the
emulator interconnect chip. The chip carries sixteen copies, one per link. Each
copy is a flat ASAP7 block clocked at 1.0 GHz, with about 50,000 placed cells and
ten SRAM macros.

Four receive lanes arrive on their own recovered clocks. Each passes an elastic
buffer and a deskew FIFO, and the four lanes leave as one 128-bit core word per
core cycle. A 256-entry receive slot table scatters the word's sixteen bytes onto
the 512-bit fabric receive bus. A second table gathers sixteen bytes per cycle
from the 512-bit fabric transmit bus into the four transmit lanes. Design bytes
always win, and link bytes that neither table claims carry trace. Trace from the
chip at the far end arrives in free receive bytes and is merged with our own
compressed probe samples into a 1,024 x 128 ring buffer that a trigger window
stops. Our own samples also leave in free transmit bytes.

The ports, registers, link and trace formats, and the outcome of every request
that can meet another are in the interface document (Ravine-TMX interface). This
document explains how the block does it.

Data flow
---------

Receive
^^^^^^^

Each ``lane_rx`` samples its lane into an input register on ``rx_clkn`` and
writes it into an 8-entry elastic buffer with Gray-coded pointers. IDLE words are
not written, and a SKIP word is not written when the write side counts four or
more words. The core side reads one word per cycle whenever it counts one, and
otherwise passes a hole.

Each ``lane_deskew`` holds ``DESKEW_DEPTH + 3`` words. It drops SKIP words and,
until alignment, everything ahead of the lane's ALIGN. ``deskew_ctrl`` pops all
four lanes together once every lane holds a word, and registers the 128-bit word
(stage R0).

``rx_slot`` keeps the receive slot counter, reads the receive table at the
counter and registers the entry (R2). ``rx_scatter`` decodes the sixteen
descriptors, selects each fabric byte from the sixteen link bytes (R3) and drives
the fabric outputs from registers beside the east pins (R4). ``rx_trace`` takes
the free bytes of each R2 word and packs them into 16-byte trace words.

.. list-table:: Receive pipeline
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - R0
     - ``deskew_ctrl``
     - deskewed word registered, table address from the slot counter
   * - R1
     - ``rx_slot``
     - table read
   * - R2
     - ``rx_slot``
     - entry registered with the word
   * - R3
     - ``rx_scatter``
     - destination decode and 16-to-1 byte selection, registered
   * - R4
     - ``rx_scatter``
     - ``fab_rx_*`` output registers

Transmit
^^^^^^^^

``tx_slot`` runs two cycles ahead of the data. At each edge it decides what the
word sampled two edges later will be (ALIGN, SKIP, IDLE or slot ``s``), drives
``fab_tx_ready`` and ``fab_tx_slot`` from registers, and reads entry ``s`` from
the transmit table so that the entry is registered together with the data.
``tx_gather`` registers ``fab_tx_data`` at the east edge (T0) and selects each
link byte in two steps of eight to one (T1, T2). ``tx_trace`` fills the free
bytes with trace (T3). The four ``lane_tx`` units encode control words and drive
the lane outputs from registers at the west edge (T4).

.. list-table:: Transmit pipeline
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - T-2
     - ``tx_slot``
     - schedule decision, ``fab_tx_ready``, ``fab_tx_slot``, table address
   * - T-1
     - ``tx_slot``
     - table read
   * - T0
     - ``tx_gather``, ``tx_slot``
     - ``fab_tx_data`` and the entry registered
   * - T1
     - ``tx_gather``
     - 8-to-1 selection within each of eight fabric segments
   * - T2
     - ``tx_gather``
     - 8-to-1 selection across segments
   * - T3
     - ``tx_trace``
     - free bytes filled with trace
   * - T4
     - ``lane_tx``
     - control word encoding, lane output registers

Each ``lane_tx`` has its own 33 output registers, so that the registers of a
lane can sit in its group by the pins and no register reaches across the west
edge. The four ``lane_ctrl`` registers always hold the same value, and Yosys
merges equal registers, which once left one flop in lane 3 driving the control
outputs of all four lanes. ``lane_tx`` therefore puts a keep attribute on its
register block. The slang front end passes it to every register of the block,
and the merge then leaves them alone. In the netlist, each of the 132
``lane_txn_*`` ports must be reached through buffers and inverters only, from a
register of ``g_lane_tx[n]`` that reaches no port of another lane.
``scripts/check_lane_outputs.tcl`` checks this on a netlist or a database, and
for a placed database it also lists where each lane's registers sit against its
pins. Their inputs come from logic that all lanes share, which pulled a few of
them 30 um inwards, so global placement moves every output register next to
its own pin and detailed placement legalizes it there (all within 7 um of the
pin's edge on a trial placement).

Trace
^^^^^

``probe_compress`` compares each probe sample with the last sample written and
packs changed words into sample records, with key, overflow and trigger records
as the interface document describes. ``trace_merge`` holds the local, downstream
and egress FIFOs and writes one word per cycle to the ring. ``ring_ctrl`` keeps
the write pointer and the trigger window, selects the bank and serves ring reads
for APB.

The trigger window loop (compare the post-trigger count, grant the write, update
the pointer) is one register stage. The count is loaded when the trigger record
is written and decremented at each later write, and the state goes to stopped on
the write that takes it to zero.

Control
^^^^^^^

``apb_bridge`` has a ``pclk`` half and a ``core_clk`` half joined by a four-phase
request and acknowledge handshake. Address, write data, read data and the error
flag cross as held data qualified by that handshake. The core half is reset by
``rst_apb_n`` synchronized into ``core_clk`` (the bridge reset) and not by the
core reset, so a core reset never cuts the handshake. When the core reset is
active, or becomes active while a request is outstanding, the core half
acknowledges at once with an error and ignores any late completion from ``csr``.
``csr`` holds the registers and runs the table and ring accesses.

Units and their interfaces
--------------------------

The RTL has one module per file under ``rtl/``. Internal resets are active low
and synchronous (``core_rst_n``, ``rx_rst_n``, ``apb_rst_n`` and
``bridge_rst_n``), each from a ``reset_sync``.

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Clock
     - Function
   * - ``ravine_tmx``
     - 1
     - all
     - top, wiring and reset synchronizers only
   * - ``lane_rx``
     - 4
     - ``rx_clkn``, ``core_clk``
     - input register, elastic buffer, reset handshake
   * - ``lane_deskew``
     - 4
     - ``core_clk``
     - deskew FIFO, ALIGN hunt
   * - ``deskew_ctrl``
     - 1
     - ``core_clk``
     - common pop, alignment, loss of alignment, R0 register
   * - ``rx_slot``
     - 1
     - ``core_clk``
     - receive slot counter, receive table and its APB access
   * - ``rx_scatter``
     - 1
     - ``core_clk``
     - receive byte crossbar, fabric receive registers
   * - ``rx_trace``
     - 1
     - ``core_clk``
     - trace words from free receive bytes
   * - ``tx_slot``
     - 1
     - ``core_clk``
     - link schedule, transmit slot counter, transmit table and its APB access
   * - ``tx_gather``
     - 1
     - ``core_clk``
     - fabric transmit register, two-step byte selection
   * - ``tx_trace``
     - 1
     - ``core_clk``
     - free transmit bytes filled from the egress FIFO
   * - ``lane_tx``
     - 4
     - ``core_clk``
     - control word encoding, lane output register
   * - ``probe_compress``
     - 1
     - ``core_clk``
     - probe register, compression, records, time counter, trigger latch
   * - ``trace_merge``
     - 1
     - ``core_clk``
     - local, downstream and egress FIFOs, merge
   * - ``ring_ctrl``
     - 1
     - ``core_clk``
     - ring banks, write pointer, trigger window, APB readout
   * - ``apb_bridge``
     - 1
     - ``pclk``, ``core_clk``
     - APB slave and handshake
   * - ``csr``
     - 1
     - ``core_clk``
     - registers, table and ring access
   * - ``sram_256x64``
     - 8
     - ``core_clk``
     - wrapper of ``fakeram_256x64``
   * - ``sram_256x128``
     - 2
     - ``core_clk``
     - wrapper of ``fakeram_256x128``
   * - ``clock_gate``
     - 8 or more
     - ``core_clk``
     - wrapper of ``ICGx1_ASAP7_75t_L``, test enable on ``scan_en``
   * - ``sync_2ff``
     - many
     - any
     - two-flop synchronizer
   * - ``reset_sync``
     - 7
     - any
     - two-flop reset synchronizer

The signals that join the unit groups are listed below. Lane n of a 128-bit word
is bits 32n+31:32n, and link byte i is bits 8i+7:8i.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
   * - ``deskew_ctrl``
     - ``rx_slot``
     - ``dsk_data[127:0]``, ``dsk_valid`` (data word popped), ``dsk_align``
       (ALIGN popped), all registered (R0)
   * - ``rx_slot``
     - ``rx_scatter``
     - ``rx_entry[127:0]``, ``rx_word[127:0]``, ``rx_valid``, ``rx_slot_num[7:0]``
       (R2)
   * - ``rx_slot``
     - ``rx_trace``
     - ``rx_word[127:0]``, ``rx_free[15:0]``, ``rx_valid``, ``rx_align`` (R2)
   * - ``tx_slot``
     - ``tx_gather``
     - ``tx_entry[127:0]``, ``tx_kind[1:0]`` at T0 (0 idle, 1 slot word, 2
       SKIP, 3 ALIGN)
   * - ``tx_gather``
     - ``tx_trace``
     - ``gather_data[127:0]``, ``gather_free[15:0]``, ``gather_kind[1:0]`` (T2)
   * - ``tx_trace``
     - ``lane_tx``
     - ``link_data[127:0]``, ``link_kind[1:0]`` (T3)
   * - ``trace_merge``
     - ``tx_trace``
     - ``egress_data[127:0]``, ``egress_valid``; back ``egress_pop``
   * - ``rx_trace``
     - ``trace_merge``
     - ``down_data[127:0]``, ``down_valid``
   * - ``csr``
     - datapath
     - ``rx_enable``, ``tx_enable``, ``slots_m1[7:0]``, table request, write,
       address, write data, read data and acknowledge for each table
   * - ``csr``
     - trace
     - ``probe_enable``, ``capture``, ``forward``, ``post_count[9:0]``, ring read
       request, address, data and acknowledge
   * - trace
     - ``csr``
     - ``ring_state[1:0]``, ``ring_wptr[9:0]``, ``trig_ptr[9:0]``,
       ``ring_wrapped``, ``sample_drops[15:0]``, ``down_drops[15:0]``,
       ``egress_skips[15:0]``
   * - front end
     - ``csr``
     - ``rx_aligned``, ``align_lost``, ``lane_order`` (pulses), ``eb_running[3:0]``

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, ``func``
     - Period, ``shift``
     - Uncertainty, setup and hold
     - Source
   * - ``core_clk``
     - 1.000 ns
     - 10 ns
     - 30 ps, 8 ps
     - PHY transmit reference, west edge
   * - ``rx_clk0`` .. ``rx_clk3``
     - 0.9998 ns
     - 10 ns
     - 30 ps, 8 ps
     - recovered by the PHY, west edge, one per lane group
   * - ``pclk``
     - 10 ns
     - 10 ns
     - 300 ps, 8 ps
     - APB, north edge

The six clocks are asynchronous to one another. The receive clocks are timed at
0.9998 ns because 1.0 GHz plus 200 ppm is their fastest case. Every register
uses a synchronous reset, because ASAP7 has no scan flop with an asynchronous
one. Each reset port passes a two-flop synchronizer in its own domain, and
``rst_apb_n`` also passes one in ``core_clk`` for the bridge's core half. A reset
must be held for at least three periods of its clock, so that the synchronizer's
first flop is sure to see it, and the clock must run meanwhile.

Crossings
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
     - Count
   * - Elastic buffer write pointer, ``rx_clkn`` to ``core_clk``
     - Gray, two-flop synchronizer
     - 4 buses of 4 bits
   * - Elastic buffer read pointer, ``core_clk`` to ``rx_clkn``
     - Gray, two-flop synchronizer
     - 4 buses of 4 bits
   * - Elastic buffer storage, read in ``core_clk``
     - qualified by the synchronized write pointer
     - 4
   * - Elastic buffer handshake state, each direction
     - two-flop synchronizer, one bit per step except settle to stop
     - 8 buses of 2 bits
   * - APB request and acknowledge
     - four-phase handshake, two-flop synchronizers
     - 2
   * - APB address, write data, read data and error
     - qualified by the handshake
     - 2 groups
   * - Reset ports into their domains, and ``rst_apb_n`` into ``core_clk``
     - reset synchronizer
     - 7

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of 0.7 ns
with ``set_false_path -hold``. For a Gray pointer this bound is also the
requirement that each bit reach its first synchronizer flop within 700 ps. The
bit-to-bit spread of each bus, at most 120 ps, is reported by the project's Gray
pointer script.

Elastic buffer reset
^^^^^^^^^^^^^^^^^^^^

A buffer is reset as one unit through the handshake in the interface document.
The side whose domain is reset freezes its pointer and tells the other side to
stop. Each side clears its own pointer only once it has seen that the other side
has stopped and its own reset has ended, and uses the other side's pointer only
after it has seen the other side's clear bit. The clear bit leaves one cycle
after the pointer is cleared, so the cleared pointer has passed the synchronizer
by the time the bit is seen. The storage has no reset, since no word is read
before it has been written again.

Sizes and margins
-----------------

Throughput
^^^^^^^^^^

Each lane runs at 32 Gb/s, 32 bits per ``core_clk`` cycle, so four lanes carry
128 Gb/s in each direction, one 128-bit word per core cycle. The link spends some
words on SKIP and ALIGN. With 256 slots an ALIGN interval is 16,393 words: the
16,384 words of the interval reach slot 248, so eight more slot words complete
the round. It holds eight SKIP words (words 2,048 to 16,384) and one ALIGN, so
the payload is 128 x 16,384 / 16,393 = 127.93 Gb/s, which is what the testbench
reports as ``payload_gbps``.

``link_gbps`` counts only the cycles that the datapath loses of its own. It is
128 Gb/s times one minus the lost fraction of core cycles in the measurement
window, taken as the worse direction. On transmit a cycle is lost when no word
(slot word, SKIP or ALIGN) leaves the lanes. On receive a cycle is lost when
every lane holds a word in its elastic buffer or deskew FIFO and the deskew pops
none. A receive cycle in which a lane has nothing to pop because the far end's
SKIP was dropped is the link's own overhead, and it is not lost: even 200 ppm
fast, the far end sends 16,385 poppable words in 16,393 word times, so the deskew
can pop in at most 99.97% of core cycles. A correct design therefore scores
exactly 128, and one bubble per thousand cycles in either direction brings it
below 128.

The testbench counts a receive cycle as lost when its cycle model, which tracks
every lane's elastic buffer and deskew FIFO, pops a word that never shows on
``fab_rx_*`` four cycles later. A popped ALIGN and a slot whose descriptors are
all free show nothing, so a bubble exactly there is not counted.

SKIP spacing
^^^^^^^^^^^^

The two ends may differ by 400 ppm, which drifts 2,048 x 400e-6 = 0.82 word per
SKIP interval. One SKIP per 2,048 words therefore always covers the drift.

Elastic buffer depth
^^^^^^^^^^^^^^^^^^^^

A word written at the rx side is seen by the read side three to four core cycles
later (one write cycle and two synchronizer flops, plus up to one cycle of
phase). The write side sees a read as late. The write side deletes SKIP words at
four or more words, so the buffer runs between about two and five words, with
eight entries giving room for the 0.82-word drift and a full round trip.

Deskew depth
^^^^^^^^^^^^

A lane that is k words early must hold k words until the late lane's ALIGN
arrives. One more entry is needed because the pop follows the write by one
edge, and two more absorb the elastic buffers' wander between lanes. Each FIFO
therefore holds ``DESKEW_DEPTH + 3`` words, and ``DESKEW_DEPTH`` words of skew
are tolerated, which is ``DESKEW_DEPTH`` ns at 1 ns per word. ``DESKEW_DEPTH`` is
set after the first synthesis, within 4 to 16, to bring the placed design
nearest 50,000 cells.

Latency
^^^^^^^

From the deskew pop (R0) to ``fab_rx_*`` is four edges, and from the sampling of
``fab_tx_data`` (T0) to ``lane_tx*`` is four edges, against a limit of five in
each direction.

Trace bandwidth
^^^^^^^^^^^^^^^

A sample record with up to six changed words fits into one 128-bit word, so a
probe bus that changes in every cycle can fill the ring at one word per cycle.
The local FIFO then overflows, and overflow records say how many samples were
lost. A trace word on the link needs sixteen free bytes. With one free byte per
slot word a trace word leaves every sixteen cycles.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Organisation
   * - Ring
     - ``fakeram_256x64``
     - 8
     - four banks of 256 words, each two macros for 128 bits, address bits 9:8
       select the bank
   * - Receive table
     - ``fakeram_256x128``
     - 1
     - read every cycle while receive is enabled, written over APB while it is
       disabled
   * - Transmit table
     - ``fakeram_256x128``
     - 1
     - read every cycle while transmit is enabled, written over APB while it is
       disabled

The macros are single-port with registered read data, no write mask and a
typical-only timing view (218 ps clock to output, 50 ps setup and hold), so
timing derates them by 10% and the figures that rest on them are estimates. Read
data is used only in the cycle after a read with ``ce_in`` high. Each ring bank
and each table has its own clock gate, and the ring write-data and table staging
registers are gated too. The kit's behavioural model ORs a write into the stored
word, so the testbench uses a corrected model in which a write replaces it.

Floorplan
---------

The outline is a rectangle 1.5 times taller than wide, sized so that standard
cells and macros fill 52% of the core at the first placement. The plan's first
cut was about 140 um by 210 um, but synthesis gave about 10,600 um2 of cells
rather than the 6,900 um2 assumed, so the outline grew. It is fixed at RTL
freeze (see below). The origin is the south-west corner.

.. list-table:: Frozen outline
   :header-rows: 1

   * - Item
     - Width
     - Height
     - Area
   * - Die
     - 162.00 um
     - 241.92 um
     - 39,191 um2
   * - Core
     - 157.68 um
     - 237.60 um
     - 37,465 um2

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Reason
   * - West edge, south 124 um
     - four lane groups of about 31 um, lane 0 southmost, each with its
       ``lane_rx``, ``lane_deskew``, ``lane_tx`` and ``rx_clkn`` pin,
       ``core_clk`` pin at mid-height
     - the PHY abuts the west edge, and each lane's clock tree stays in its
       group
   * - East edge
     - pins from south to north ``fab_tx``, ``fab_rx``, ``probe``, with the gather
       and scatter slices beside them and the compressor at the north end
     - the 512-bit buses fan out here, so the 128-bit word crosses the block
       instead of the wide bus
   * - North band, 86 um, west and centre
     - eight ring macros in two rows of four, each row two facing pairs with the
       bank logic in the channels, ring controller and merge to the south
     - readout and merge sit next to the ring
   * - North edge, east part
     - APB, ``pclk``, ``rst_apb_n`` and ``trig_in`` pins, APB bridge and registers
     -
   * - South edge, centre
     - the two table macros as a facing pair, flush with the core edge, entry
       registers between and above them
     - between the lanes and the crossbars, and a macro on the edge leaves no
       short untapped rows
   * - South edge, elsewhere
     - scan ports
     -

Macros are placed in orientations N and MY only, so their M4 pins, all on one
edge, face a channel. Signals route on M1 to M7, and a vertical band over the
middle third of the die is blocked on M7 for the chip's lane buses. Power runs
on M1 and M2 rails, M5 and M6 straps, M7 straps over the outer two thirds, and an
M8 and M9 mesh with the supply pins on M9. The macros' M4 supply pins are crossed
by M5 straps. The drop analysis assumes 4 mW for each 256x64 macro and 7 mW for
each 256x128 macro.

Scan
----

The block has full scan, added after synthesis. Flops are mapped without
``DFFHQx4``, swapped to ``SDFHx*`` after floorplan by the project's own script,
and stitched after global placement in clock-tree order. Each flop belongs to the
branch of its nearest clock gate (or, when ungated, to a compact piece of at most
128 flops of its domain), a branch's flops are stitched one after another, and
each chain visits its branches in a serpentine over their centres. A shift
between two branches sees their difference in insertion delay as hold skew, so
keeping the branches whole saves most of the hold buffers that a stitch by
location alone would need. There are thirteen chains:
0 to 7 on ``core_clk``, 8 to 11 on ``rx_clk0`` to ``rx_clk3`` and 12 on
``pclk``. No chain ends on a synchronizer's first flop. In ``shift`` mode
``scan_en`` is held at 1 and all six clocks run at 10 ns. The clock gates take
``scan_en`` as their test enable.

RTL freeze
----------

The RTL is frozen from the commit that records this section. The outline above
is frozen with it. A later RTL change needs a reason from a report, a review
finding or a failing test. Such a change is synthesized again and rebuilt
through the whole flow on the frozen outline. It is made as an ECO on the frozen
database only where the change is asked for as an ECO.

The last changes before the freeze were a reset on the fabric receive and
gather data registers (the bench saw a stale byte at the first reset edge), the
seven-cycle wait in the elastic buffer handshake (a randomized reset bench with
a metastability model cleared a pointer still in use), and a key record at each
capture start (the bench found an overflow record from before the start).

Releases
--------

Release 1.0 was the block as described above, laid out from the frozen RTL.
Release 1.1 added the software trigger as an ECO on the 1.0 database. Release
1.2 is the current block, laid out afresh through the whole flow on the frozen
outline (run route-07), and it replaces both. It is signed off in a whole and
a ``--release`` sign-off run (signoff-08).

Release 1.2 holds three changes against 1.0:

- The software trigger of 1.1. ``CTRL`` bit 5 (``soft_trigger``, write-only)
  fires one trigger under every rule of ``trig_in``. The ``CTRL`` write decode
  is ORed with ``trig_in`` in the non-reset branch of the register that samples
  ``trig_in`` in ``probe_compress``, so the soft trigger reaches the
  trigger-window arbiter as a ``trig_in`` sampled at that edge would. No
  register, clock or crossing is added.
- The fit check of ``probe_compress`` leaves out a trigger record written in
  the same cycle, which goes into the reserved sixteenth entry, while the
  entry count keeps it. In 1.0 and 1.1 the sample taken at the trigger edge
  was dropped whenever it fitted only beside the trigger record.
- The reserved M7 band is sized from the die, x = 54.00 to 108.00 um, 844 of
  the die's 2,531 M7 tracks. In 1.0 and 1.1 it was a third of the core, 821
  tracks.

The 1.1 ECO scripts and patch stay in ``eco/``. They apply to the 1.0 sources
and run only at the release 1.1 commit, which the README names.
