===========================
Northing-ECC specification
===========================

Design
======

Northing-ECC is the inline chipkill ECC and poison engine of one DDR5-6400
channel in a CXL Type-3 memory expander. The expander has four channels and one
engine per channel. The engine sits between the CXL transaction layer on its
west edge and the DRAM controller on its east edge. It encodes every host
write, decodes every read return, corrects what can be corrected, classifies
each line and returns it to the host in return order. A patrol scrubber reads
the memory in the background, writes corrected lines back and poisons
uncorrectable ones. Corrected and uncorrectable lines are logged and counted
per device, and the registers are reached over a register ring.

The engine is one flat block, ``northing_ecc``, built for 1.0 GHz in ASAP7.
It has about 48,000 cells and ten SRAM macros. Everything seen at its ports
and registers is specified in the Interface specification.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Instance
     - Clock
     - Contents
   * - ``u_write``
     - core_clk
     - host ingress (W1), eight encoders, W2, host and write-back arbiter,
       six-entry egress FIFO to ``dram_wr_``
   * - ``u_read``
     - core_clk
     - return ingress (R1), syndromes, position compares, correction and line
       class (R2 to R4)
   * - ``u_buffer``
     - core_clk
     - nine ``sram_64x64_2p``, pointers, bypass, two-entry output stage,
       credit release
   * - ``u_scrub``
     - core_clk
     - pacing receiver, address walk, two write-back slots, ownership and
       cancel
   * - ``u_pace``
     - ref_clk
     - free-running 8-bit pacing counter, sent as Gray code
   * - ``u_log``
     - core_clk
     - ``sram_32x46_2p`` error log, corrected-error counters, line totals
   * - ``u_regs``
     - core_clk
     - registers, core side of the ring access crossing
   * - ``u_ring``
     - ring_clk
     - ring node
   * - ``u_clock``
     - all
     - reset synchronizers, reset-state crossings, five regional clock gates

SRAMs, clock gates and synchronizers are instantiated only through the
wrappers ``sram_64x64_2p``, ``sram_32x46_2p``, ``clock_gate`` and
``sync_cell``. The SRAM macros are the platform's ``fakeregfile_64x64`` and
``fakeregfile_32x46``. Their Verilog models in the platform have the wrong
ports, so the project keeps its own behavioural models of them. A read of the
entry being written in the same cycle returns the old word.

Line format and code
====================

Line format
-----------

A line holds 64 data bytes and 16 check bytes (640 bits) and is carried as a
BL16 burst of 40-bit beats over the ten x4 devices of one subchannel. Line
address bit 0 selects the subchannel. Bit ``k`` of device ``d`` in beat ``b``
is ``dram_*_data[40*b + 4*d + k]``. Codeword ``j`` (0 to 7) takes beats
``2j`` and ``2j+1``, and the symbol of device ``d`` in codeword ``j`` is::

   s[j][d] = {data[40*(2j+1) + 4*d +: 4], data[40*(2j) + 4*d +: 4]}

Each device therefore gives one symbol to each codeword, and a failed device
costs one symbol per codeword. Devices 0 to 7 hold data and devices 8 and 9
hold check symbols. Host byte ``n`` (bits ``8n+7:8n`` of the 512-bit line) is
the data symbol of codeword ``n/8`` and device ``n%8``.

Code
----

Each codeword is RS(10,8) over GF(2^8) with the field polynomial
x^8+x^4+x^3+x^2+1 (0x11D) and alpha = 0x02. Symbol position ``i`` is device
``i``. The syndromes are::

   S0 = s[0] ^ s[1] ^ ... ^ s[9]
   S1 = s[0]*alpha^0 ^ s[1]*alpha^1 ^ ... ^ s[9]*alpha^9

The encoder is systematic. With ``A`` and ``B`` the two sums over the data
symbols 0 to 7, the check symbols are::

   c9 = (B ^ alpha^8*A) / (alpha^8 ^ alpha^9)
   c8 = A ^ c9

so that S0 = S1 = 0. Eight encoders run in parallel, one per codeword. A
poisoned write stores the encoded line XOR ``POISON_MASK``.

Decoder and line class
----------------------

For each codeword ``j`` the decoder forms, on the syndromes and on the
syndromes less the signature's (``P0 = S0 ^ T0[j]``, ``P1 = S1 ^ T1[j]``)::

   zero[j]     = (S0 == 0) && (S1 == 0)
   loc[j][i]   = (S0 != 0) && (S1 == alpha^i * S0)      i = 0..9
   pzero[j]    = (P0 == 0) && (P1 == 0)
   ploc[j][i]  = (P0 != 0) && (P1 == alpha^i * P0)

The ten powers differ, so a codeword locates at most one device. The line
class is decided from all eight codewords at once, by the first rule that
holds.

.. list-table::
   :header-rows: 1
   :widths: 16 8 76

   * - Class
     - Code
     - Rule
   * - clean
     - 2'b00
     - ``zero[j]`` for every ``j``
   * - poison
     - 2'b11
     - every codeword has ``pzero[j]`` or a ``ploc[j]`` bit, and the OR of
       ``ploc`` over the codewords has at most one bit set
   * - corrected
     - 2'b01
     - every codeword has ``zero[j]`` or a ``loc[j]`` bit, and the OR of
       ``loc`` over the codewords has exactly one bit set
   * - uncorrectable
     - 2'b10
     - any other case

Poison is tested before correction and tolerates one failed device, so a
poisoned line on a failed device still reads as poison. The device-consistency
rule turns most two-device failures into uncorrectable lines instead of
miscorrections. For a corrected line each codeword that locates a data device
has that symbol XORed with its own S0. A located check device leaves the data
as read. The device field is the located device for a corrected line, the
located device or 15 for a poison line, 15 for an uncorrectable line and 0 for
a clean one. The error-codeword field counts the codewords with a nonzero
syndrome (0 to 8).

Poison signature
================

The signature is the 640-bit ``POISON_MASK``, two nonzero symbols in each
codeword. The code is linear, so a poisoned line of any data has the
syndromes ``T0[j]`` and ``T1[j]`` of the mask, held in
``SIGNATURE_S0[8j+7:8j]`` and ``SIGNATURE_S1[8j+7:8j]``. The device pairs
change from codeword to codeword, so no device carries the signature in more
than two codewords and each check device carries it in one. The sixteen values
differ.

The reference model chooses the values by exhaustive search. Let
``k[j][g] = T1[j] ^ alpha^g * T0[j]``. Every ``k[j][g]`` must be nonzero, so
the signature alone never locates a single error and a poisoned line with one
failed device never reads clean. For each ``g`` the eight ``k[j][g]`` must
differ, so an error that is the same in every codeword fits at most one
codeword. That case covers a stuck-at or inverted device on all-zero and
all-one data and every line whose eight 64-bit words are equal. Among the
candidates that pass, the one that stuck or inverted DQ pins (up to three on
one device, or spread over two devices) can make fit in the fewest codewords is
chosen. The model keeps the proof as a test over every device, stuck at 0,
stuck at 1 and inverted, on clean all-zero and all-one lines and on poisoned
lines. In codeword ``j`` the chosen values are alpha^(250 + 5j) and
alpha^(123 + 5j) (exponents modulo 255), and the model generates them into
``northing_signature_pkg``.

.. list-table::
   :header-rows: 1

   * - Codeword
     - Devices
     - Values
     - T0[j]
     - T1[j]
   * - 0
     - 0, 1
     - 0x6C, 0xC5
     - 0xA9
     - 0xFB
   * - 1
     - 2, 3
     - 0x01, 0x85
     - 0x84
     - 0x58
   * - 2
     - 4, 5
     - 0x20, 0x6D
     - 0x4D
     - 0x1B
   * - 3
     - 6, 7
     - 0x74, 0x21
     - 0x55
     - 0x01
   * - 4
     - 8, 9
     - 0x26, 0x54
     - 0x72
     - 0x80
   * - 5
     - 1, 2
     - 0xB4, 0x52
     - 0xE6
     - 0x20
   * - 6
     - 3, 4
     - 0x03, 0x92
     - 0x91
     - 0xCD
   * - 7
     - 5, 6
     - 0x60, 0xB7
     - 0xD7
     - 0x5A

Pipeline
========

Read path
---------

Returns are never stalled. The read path has five register stages, and with
the buffer empty a response is valid at the west edge five cycles after its
return, one cycle inside the six-cycle limit.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Cycle
     - Register
     - Work in the cycle before
   * - 0
     - none
     - return presented at ``dram_rd_*``
   * - 1
     - R1, east edge
     - capture through a leaf gate enabled by ``dram_rd_valid`` and not
       ``core_reset``
   * - 2
     - R2
     - S0 and S1 of all eight codewords
   * - 3
     - R3
     - ten position compares per codeword on (S0, S1) and ten on (P0, P1),
       zero flags
   * - 4
     - R4
     - device consistency, class, device, error-codeword count, correction
   * - 5
     - output stage head (R5), west edge
     - bypass from R4, or the buffer's head

``r1_valid`` runs on the always-on clock. Data registers have no reset and
valid bits reset. R4 feeds the buffer (host lines), the scrubber (scrub
lines) and the log (all lines).

Write path
----------

The host line is registered at the west edge (W1), encoded in the next cycle
into W2 (640 bits and address) and queued in a six-entry egress FIFO at the
east edge. The FIFO's head entry is the output register that drives
``dram_wr_valid``, ``dram_wr_addr`` and ``dram_wr_data`` with no mux between
flop and port. The other five entries sit behind it. In the cycle the head is
popped it refills from them, or straight from W2 when they are empty.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Host write, FIFO empty
   * - t
     - ``m2s_wr_`` transfer
   * - t+1
     - W1 holds the line, encoders work
   * - t+2
     - W2 holds the encoded line
   * - t+3
     - FIFO head, ``dram_wr_valid`` high until ``dram_wr_ready``

The W1 capture uses a leaf gate on the always-on clock, enabled by a host
transfer or a write-back load. ``m2s_wr_ready`` and ``dram_wr_valid`` come
straight from flops.

Let ``committed(t)`` be the FIFO entries in use plus valid W1, valid W2, a
host line transferred in cycle ``t`` and a write-back in its load cycle ``t``.
An aborted write-back is counted as if loaded, which keeps the abort compare
off this path, and the current cycle's pop is not counted. Then:

* ``m2s_wr_ready`` is high in ``t+1`` only if no write-back is granted in
  ``t`` and ``committed(t) <= 4``. A line may still be accepted in ``t+1``,
  and one entry stays reserved for a write-back.
* A write-back is granted in cycle ``G`` when ``writeback_request`` is high,
  no grant was made in ``G-1``, ``committed(G) <= 5``, and either
  ``m2s_wr_valid`` is low or ``writeback_overdue`` is high, that is the
  presented write-back has waited ``SCRUB_WAIT_BOUND`` (16) cycles since it
  became pending.

The grant is a flop. In ``G+1`` ``m2s_wr_ready`` is low, and W1 is loaded
with ``writeback_addr``, ``writeback_data`` and ``writeback_poison`` only if
``writeback_request`` is still high and ``writeback_abort`` is low.
``writeback_taken`` pulses in ``G+1`` when it is loaded. A host line
transferred in ``G-1`` is in W1 during ``G`` and cancels a matching slot then,
so that slot is no longer pending in ``G+1``. The write-back presented in
``G+1`` may therefore be the other slot's. A host line transferred in ``G`` is
in W1 during ``G+1``. The scrubber compares it with the presented write-back
(``w1_host_valid``, ``w1_addr``) and raises ``writeback_abort`` in the same
cycle when they match, so the stale write-back never follows the newer host
line.

``write_path_match`` is high when any valid W1, W2 or FIFO entry holds
``dram_scrub_addr``. The scrubber samples it in the cycle a scrub read is
transferred.

Response buffer and credits
===========================

Host lines enter the buffer in R4 order and leave in the same order. Scrub
lines do not enter. A line goes straight from R4 to the two-entry output
stage only when the SRAM queue is empty, no SRAM read is in flight and the
stage has room. Otherwise it is written into the SRAM queue of 64 entries.
SRAM ``k`` (0 to 7) holds line bits ``64k+63:64k`` and the ninth holds the tag
in bits 15:0 and the poison bit in bit 16. An entry is never read in the
cycle in which it is written.

The head of the output stage drives ``s2m_rsp_valid``, ``s2m_rsp_tag``,
``s2m_rsp_data`` and ``s2m_rsp_poison`` from flops. ``s2m_rsp_ready``
advances the output stage and the SRAM read pointer in the same cycle, by a
combinational path from the port to the read enable and address of the nine
macros. The stage's second entry hides the SRAM's one-cycle read, so the
buffer drains one line per cycle. A registered ready would let the stage learn
of a pop a cycle late and drain only two lines in three.

The engine owns ``READ_CREDITS`` (64). After a core reset the DRAM controller
holds all 64 and the engine holds none. A host line frees its credit when its
response is transferred on ``s2m_rsp_``. A scrub line frees its credit when it
leaves R4, because its write-back slot was reserved before its read was
issued. Freed credits accumulate in a counter, and ``dram_rd_credit`` returns
them from a flop, one per cycle at most.

Patrol scrubber
===============

Pacing
------

``u_pace`` runs a free-running 8-bit binary counter on ref_clk and sends it as
Gray code (``pace_gray``) from a flop. The counter resets to 0 with
``ref_reset``. In ``u_scrub`` each bit passes through a ``sync_cell`` on the
always-on clock, is converted back to binary and compared with the last value.
The difference is the number of ref_clk ticks elapsed. While
``ref_reset_in_core`` or ``core_reset`` is high the last value is reloaded from
the synchronizer output and no ticks are counted. The crossing is bounded by
one core_clk period, so at most one Gray bit is in transition at a sample.
core_clk must stay at or above 100 MHz (four times ref_clk) so that every
Gray step is sampled.

Walk
----

While ``scrub_enable`` is set, ticks are counted from the enable, and a read
becomes due each time the count reaches ``scrub_interval`` (0 acts as 1), when
the count starts again. A due read that cannot be requested waits, and at most
one is held, so a scrubber that was blocked does not burst afterwards. The
address starts at ``scrub_start``. A read at or above ``scrub_end`` is
followed by ``scrub_start`` and increments ``scrub_passes`` (saturating at 16
bits), and any other read by the next address. ``scrub_position`` is the next
address to read and advances when ``dram_scrub_valid`` is raised. Clearing
``scrub_enable`` stops new reads. Reads in flight finish and their write-backs
still happen. Setting it again restarts the walk at ``scrub_start``.

Slots
-----

The scrubber has two write-back slots. ``dram_scrub_valid`` is raised only
when a slot is free, and that slot is reserved for the read. Valid and address
come from flops and hold until ``dram_scrub_ready``. At most two scrub reads
are outstanding. A scrub return (``dram_rd_scrub`` high) is matched at R4 to
the reserved slot of its address, the older one if both hold it. A clean or
poison line frees the slot and nothing is written. A corrected line is
written back with fresh check symbols. An uncorrectable line is written back
as read, poisoned. A scrub return that matches no slot is decoded, counted and
logged, frees its credit and writes nothing. Of two pending slots, the one
that became pending first presents its write-back on ``writeback_request``,
``writeback_addr``, ``writeback_data`` and ``writeback_poison``, all from
flops. For two reads of one line this is the older read, because the
controller returns them in issue order. Each slot counts its own wait from
the cycle it becomes pending, and a flop of each slot marks the wait bound,
so ``writeback_overdue`` is the presented slot's flag.

Ownership and cancel
--------------------

The scrubber owns a line from the cycle its read is transferred on
``dram_scrub_`` until its write-back is loaded into W1. A slot is cancelled
when ``write_path_match`` is high in the transfer cycle, or when W1 holds a
host line to its address (``w1_host_valid`` and ``w1_addr``) in any cycle
while it owns the line. A cancelled slot drops its write-back and is freed
when its read returns, or at once if it has returned. ``writeback_abort`` is
the same compare for the presented slot, used in the load cycle.
``scrub_cancels`` counts the write-backs dropped by a cancel, that is the
cancelled slots whose line is corrected or uncorrectable, saturating at 16
bits.

Together these rules cover every host write to the line. A write still in the
write path at the read transfer is seen by ``write_path_match``. A write
transferred on ``m2s_wr_`` in any cycle from the read transfer through the
grant cycle ``G`` reaches W1 while the line is owned. The next host transfer
can happen in ``G+2``, after the load, so it follows the write-back to DRAM.
A write that reached ``dram_wr_`` before the read transfer is ordered ahead of
the read by the DRAM controller.

Error log and counters
======================

Each R4 line is judged for the log. A corrected line is stored if the log
holds fewer than 16 entries and its device counter was zero before this line.
An uncorrectable line is stored if the log holds fewer than 32 entries. Clean
and poison lines are never stored, because poison is not a memory error. A
line that would be stored but for the entry limit is dropped and counted. The
16-entry limit for corrected lines keeps one failed device from crowding out
the uncorrectable addresses that software needs to retire pages, and the
counters hold the corrected totals. The log is the ``sram_32x46_2p`` used as a
FIFO of 46-bit entries, with at most one push per cycle.

Release 1.1 adds ``CONTROL[1]``, the scrub log mask. While it is set, a
corrected scrub line is counted as before but is neither stored nor dropped,
so a patrol across a weak device cannot fill the log. The mask is a register
in ``u_regs`` beside ``CONTROL[0]`` and gates the store decision in ``u_log``
in the cycle after R4. Uncorrectable scrub lines and host lines are judged as
in release 1.0. The change was made as an ECO on the signed-off release 1.0
layout, described in the ECO record of release 1.1.

The counters are ``SUBCHANNELS`` (2) x ``RANKS`` x 10 devices, 16 bits,
saturating, indexed by subchannel (``addr[0]``), rank (``addr[33:30]``) and
device. A corrected line increments one counter. A line whose rank is not
below ``RANKS`` is not counted, and its counter reads as zero for the log
rule. The line totals count corrected, uncorrectable and poison lines in 32
bits, saturating, host and scrub lines alike. Entry format, register access
and same-cycle outcomes are given in the Interface specification.

Between ``u_regs`` and ``u_log``, ``log_head_read`` is a one-cycle pulse
answered by a one-cycle ``log_head_valid`` one to three cycles later.
``counter_index`` is the register word address, held stable during the access.
``counter_value`` is valid within three cycles and sampled four cycles after
the index became stable. ``counter_clear``, ``log_pop``, ``log_clear_dropped``
and ``line_total_clear[k]`` are one-cycle pulses.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 50

   * - Clock
     - func
     - shift
     - Serves
   * - core_clk
     - 1.0 ns, pin at the middle of the south edge
     - 10 ns
     - datapath, buffer, scrubber, log, registers
   * - ring_clk
     - 10 ns, asynchronous
     - 10 ns
     - ring node
   * - ref_clk
     - 40 ns, asynchronous
     - 10 ns
     - pacing counter

core_clk may be slowed with the link power state, down to 100 MHz, while
ref_clk keeps the scrub rate steady.

Each of ``core_rst_n``, ``ring_rst_n`` and ``ref_rst_n`` is asserted
asynchronously. It clears a ``sync_cell`` in its own domain (``d`` = 1), and
the synchronizer output is resampled by two flops without asynchronous reset.
Their output is the domain's synchronous reset (``core_reset``,
``ring_reset``, ``ref_reset``). These drive every other register's reset and
the reset requests of the clock enables, so both edges of each reset are
ordinary timed paths. No ASAP7 scan flop has an asynchronous reset, which is
also why the other registers reset synchronously.

A domain's reset state (its raw reset OR its synchronous reset) is carried into
each domain it talks to through a ``sync_cell``, as ``ring_reset_in_core``,
``ref_reset_in_core`` and ``core_reset_in_ring``. While either side of a
crossing is in reset the receiver reloads its history register (last toggle or
last Gray value) from the synchronizer output, so a one-sided reset never
looks like a request or a burst of ticks. The crossings are the ring request
and acknowledge toggles with their held data, the pacing Gray bus and these
reset states, each bounded by ``set_max_delay`` of one core_clk period.

The modes are ``func`` and ``shift``. In ``shift`` ``scan_en`` and
``test_mode`` are 1 by case analysis and all three clocks run at 100 MHz.
``test_mode`` forces every clock gate open. There are 18 chains, 0 to 15 on
core_clk, 16 on ring_clk and 17 on ref_clk, stitched after placement. Within a
domain the flops are taken one gated clock net at a time, in 6 um strips up
and down the area of that net's flops, and the sequence is cut into chains of
equal length. A chain therefore passes from one clock tree to another only
between two nets, and almost every scan hop is a hold check inside one tree. The
``sync_cell`` flops have an asynchronous clear and stay off the chains, so no
chain ends on a synchronizer.

Clock trunk and gating
======================

core_clk enters at the middle of the south edge. A root buffer drives a trunk
on M7 with a double-width rule. Five regional gates sit within about 15 um of
the root.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Gate
     - Region
     - Requests
   * - ``clk_write``
     - W2, egress FIFO data, arbiter
     - ``write_request[2:0]``
   * - ``clk_read``
     - R2 to R4
     - ``read_request[2:0]``
   * - ``clk_buffer``
     - buffer SRAMs, output stage data
     - ``buffer_request[2:0]``
   * - ``clk_scrub``
     - walk and slots
     - ``scrub_request[2:0]``
   * - ``clk_log``
     - log SRAM, counters, totals, registers
     - ``log_request[1:0]``, ``regs_request``

``u_clock`` registers each request bit in a flop beside its gate and adds a
registered copy of ``core_reset`` as one more request of every gate, so the
gated regions see clock edges during reset. A gate's enable is the OR of its
registered requests (four at most, the limit is six), with ``test_mode`` on
the gate's test pin. A request bit is the next-cycle value, raised one cycle
before the gated registers must capture. Each unit's RTL lists the meaning of
its bits.

Below two regional gates, storage entries have leaf gates of their own in
place of hold muxes: each of the six egress FIFO entries under ``clk_write``,
enabled by its write select (the head by its load, which includes
``dram_wr_ready``), and both output-stage entries under ``clk_buffer``, so that
``s2m_rsp_ready`` reaches two gate enables instead of the selects of 1,058
bits. These save about 11,000 cells and keep both port readies off wide
fan-outs.

A short always-on branch clocks the request flops, the R1 and W1 leaf gates,
the valid, credit and pointer bits that must run while idle, the reset
synchronizers and the core side of the crossings (pacing receiver, ring access
receiver). Keeping the ungated part small is what meets the idle power limit.

The tree must reach every flop and SRAM clock pin within 350 ps at SS with at
most 80 ps of skew. The farthest sinks, the egress FIFO in the north-east, are
about 200 um from the root. The split is 45 ps for the root buffer, 40 ps for
the gate and 250 ps for the regional tree, 335 ps in all. Clock buffers and
gates use SLVT cells and clock wires use M5 to M7.

The trunk is built and fixed beside the pin before placement, so the placer
works around it. It has these parts, all SLVT.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Part
     - Cell
     - Place and load
   * - root buffer
     - ``BUFx24``
     - first row above the pin, drives the trunk net
   * - trunk net
     - double width and spacing
     - the five regional gates and the always-on buffer, all within 8 um
   * - regional gates
     - ``ICGx2``
     - fourth row, 3 um apart, request flops in the two rows above
   * - always-on buffer
     - ``BUFx24``
     - second row above the pin
   * - register and leaf-gate buffers
     - ``BUFx10``
     - above each gate and either side of the root, one for each kind of load
   * - channel feed buffers
     - ``BUFx10``
     - above the gate, one for each SRAM pin channel, driving one long wire
   * - channel buffers
     - ``BUFx10``
     - halfway up each pin channel, driving the memory buffers along it
   * - memory buffers
     - ``BUFx6f``
     - in the channel beside each SRAM's clock pins, driving its two clock pins

The clock pins of the nine buffer SRAMs face two channels. A single net from
beside the gate to all nine memory buffers spread over 60 by 90 um, reached
the far column with a 253 ps slew, and arrived 45 ps later after routing than
its placement estimate, so one SRAM missed 350 ps. Each channel therefore gets
its own feed buffer beside the gate, whose long wire has a single sink, and a
channel buffer that drives the short spine of memory buffers.

Below these buffers the tree builder makes one tree for each register group
(``clock_tree_synthesis -clk_nets``): the registers of each regional gate and of
the always-on branch, and the registers behind each leaf gate. The memory
buffers need no tree. The trunk buffers are of types outside the builder's
list, because the builder leaves a net alone when its driver is one of its own
buffer types, and they are fixed, because the builder otherwise moves a net's
driver to the middle of its loads.

The groups then differ by the leaf gates and by their sizes, so each group's
start is delayed to the latest group's mean arrival at SS with ``BUFx2`` delay
buffers (``flow/scripts/clock_balance.tcl``). After that the constraints are
read again with the tree built, and setup and hold are repaired at both
corners. Clock nets route on M5 to M7.

Registers that pass data straight from one region to the next separate at the
root. The largest such boundaries are W1 to W2 (547 bits), R1 to R2 (691) and
R4 to the output stage (529). The regions are balanced to about 10 ps at FF on
these boundaries, or the hold buffers they need are counted in the area.

Floorplan
=========

The core is sized so that the scan-replaced cells and the macros fill 54% of
it, with a height 1.4 times its width::

   A_core = (N_flop * a_scan + A_other + A_macro) / 0.54
   W      = sqrt(A_core / 1.4)
   H      = 1.4 * W

With the planning estimate of 11,000 flops at 0.3645 um2 (``SDFHx1``), about
3,400 um2 of other cells, nine 8.36 x 28.0 um macros and one 6.08 x 16.8 um
macro (2,208.9 um2), the core is about 17,800 um2, or 113 x 158 um.

The flow applies the same rule to the synthesized netlist, with every flop
but the synchronizers counted at the scan flop's area, and rounds the width
up to whole sites and the height up to whole rows of the 0.054 x 0.270 um
grid. A margin of 2.16 um on each side gives the die. The table gives the
figures of run ``place-3`` (commit ``74ab31f``, ``RANKS`` 7).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - place-3
   * - standard cells of the netlist
     - 7,442.3 um2
   * - added by scan replacement
     - 960.7 um2
   * - macros
     - 2,208.9 um2
   * - total
     - 10,611.9 um2
   * - core needed at 54%
     - 19,652 um2
   * - core, 2,195 sites by 615 rows
     - 118.530 x 166.050 um (19,682 um2, 53.9%)
   * - die
     - 122.850 x 170.370 um

The write path runs west to east across the north band and the read path runs
east to west below it. These are the placer's regions, not fences. No wide bus crosses an SRAM, because the macros block
M1 to M4 and M6 alone cannot carry the crossing traffic. The nine buffer SRAMs
therefore stand in the south-west corner, below the read path's west end, as
three columns of three with 2 to 4 um gaps between stacked macros. Their pins
face 12 um channels that open north onto the corridor where R4 meets the
output stage. The block is about 49 um wide and 90 um tall. The log SRAM and
the counters sit in the middle beside the register block, the scrubber in the
east middle near its port and the arbiter, and the ring node at the north
edge. Macros sit on the placement grid, flush with a core edge or at least
14 um from it so that short rows keep their taps.

No unit has a fence or a guide, and the pin channels between the SRAM
columns are left open. The routed layout of run ``eco-1`` had no global-route
overflow and no router marker, and the placer's regions follow the data
flow: the log and counters west of the middle, between the host write pins
that carry their addresses and the log SRAM, the write path in the north-east
near its egress pins, the read path in the south-east near the return pins.
Scrubber logic fills part of the pin channels. Soft blockages over the
channels were tried (run ``place-5``): the response buffer's output stage,
which reads the SRAMs' data pins in the channels, then moved out of them, and
placed setup fell from +45 ps to -306 ps, so the channels stay open. The one
setup miss of ``eco-1`` (16 ps in the log's rank decode) is gate sizing on a
high-fanout decode, which repair with a setup margin covers. A fence around
the log would move the counters away from the host write bus that feeds their
addresses. A region is reconsidered if a worst path or the congestion map
after routing shows wire across a unit's spread. In the release build (run
``record-1``) the one setup miss, 4 ps, is again in the log:
``u_log.event_valid`` drives six loads across the spread counters with
202 ps of slew. Threshold swaps on that path close it without a region, so
the log stays free; a region for the counters is the next change if such
paths grow.

.. list-table::
   :header-rows: 1
   :widths: 10 42 10 38

   * - Edge
     - Pins, from north to south
     - Count
     - Layers
   * - west
     - ``m2s_wr_``, then ``s2m_rsp_`` just north of the SRAM block
     - 1,080
     - M4, M6
   * - east
     - ``dram_wr_``, ``dram_scrub_``, ``dram_rd_``
     - 1,405
     - M4, M6
   * - north
     - ring ports, ``ref_clk``, ``ref_rst_n``
     - 138
     - M5, M7
   * - south
     - ``core_clk`` in the middle, ``core_rst_n``, scan and test ports
     - 40
     - M5, M7

The west edge is the tightest. About 68 um of it lie north of the SRAM block,
which at two-track spacing gives 708 positions on M4 and 531 on M6, 1,239 in
all for 1,080 pins. If pin placement cannot meet that, the SRAM block moves
14 um in from the west edge and ``s2m_rsp_`` extends south along it.

M8 and M9 carry the power grid and signals use M1 to M7. Standard cells take
their supply from M1 and M2 rails, strapped on M5 every 5.4 um. The SRAMs'
M4 supply rails are strapped on M5 (0.216 um every 2.16 um) over each macro,
and no strap runs on M6 over a macro. The M5 straps are stacked to M8 with
via arrays of at most four rows, so that no M6 landing is wider than the
640 nm that rule M6.W.2 allows. M8 (1.5 um straps, 5.0 um apart for each
net) and M9 (2.0 um straps, 7.2 um apart for each net) carry no signals, so
they are filled as far as the 1 um spacing of long wide wires allows. Static
IR drop must stay within 2% on each rail with 3 mW counted per SRAM, fed at
discrete points on the M9 straps: 40 um apart along every third strap of
each net, VSS at x = 6.16 + 21.6k um and VDD 10.8 um east, as a bump grid
would feed it. A VDD M8 strap runs under every row of feed points.
Each SRAM input needs about 50 ps of hold, so write masks are tied for
full-line writes and the hold buffers on the other inputs are counted in the
area.

Log region, release 1.2
-----------------------

In release 1.0 the placer spread the counters over the north-west quarter,
46 by 63 um (the 10th to 90th percentile of their flops), while the log's
decisions sit beside the log SRAM's pins in the middle of the die. Every
worst setup path of release 1.0 runs from ``u_log.event_device`` through the
read-out of the addressed counter to ``u_log.write_pointer``, ``log_count``
or the dropped count, and crosses that spread twice. Release 1.2 places the
log in a region built around the data flow. Events enter from the south,
where R4 sits at the read path's west end, the log SRAM stands in the
region's lower part, and the register block and the ring node read the log
from the north.

The region's cells are found from the netlist. Every register named
``u_log`` is a member, and a gate joins when every load of its outputs is
already a member, which takes in the counters' increment and zero logic, the
counter read-out and the log's decisions. Gates that also feed another unit
stay outside. The area is sized at the same standard-cell density as the rest
of the core at the floorplan, which is the 54% starting utilization with the
macros taken out::

   d      = A_cells / (A_core - A_macro)
   A_log  = A_members / d + A_log_SRAM
   H_log  = A_log / W_log

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - release 1.2
   * - standard cells at the floorplan, scan flops included
     - 8,409.3 um2
   * - core less macros
     - 19,672.9 - 2,208.9 = 17,464.0 um2
   * - density ``d``
     - 48.2%
   * - members, 12,921 cells (2,452 registers)
     - 1,941.5 um2
   * - region, members at ``d`` with the log SRAM (102.1 um2)
     - 4,135 um2
   * - width, height
     - 44.01 x 93.96 um

The edges are found by query. The west edge lies 2.16 um east of the buffer
SRAMs' east edge, so that the buffer block's channel mouths stay free. The
width of 44 um leaves 23 um at the east edge for R1 and the egress FIFO at
their pins. The bottom edge lies 20% of the height below the log SRAM's
bottom, which leaves a corridor between the region and the read path for the
write arbiter, whose one-cycle loop runs from the host pins in the west to
the FIFO's occupancy in the east, and the top edge about 15 um below the
core's north edge for the write path's north band and the ring node. The
region runs from (53.514, 58.860) to (97.524, 152.820) um. With the log's
decisions at the SRAM's pins, no counter is more than about 88 um away in
Manhattan distance, against about 117 um in release 1.0. Two fixed cells of
the clock trunk (the log SRAM's clock branch) stand inside it.

The region steers the global placement only. The legalizer places a group's
cells by packing them against the region's nearest edge, which left the
middle of a trial region empty and raised legalized wire by 37%, so the
group is dissolved before legalization and its box is kept as the block
property ``log_region``. From there on nothing holds other cells out of the
box, and the placement check holds the log's registers to it.

Sizes and margins
=================

Egress FIFO, six entries
   With registered readies the lines in the loop from the ready decision to
   the pop that frees an entry are the FIFO head, W2, W1, the line accepted
   in the decision cycle and the line that may be accepted in the next. That
   is five lines. One more entry takes a write-back inserted by the arbiter.
   With ``dram_wr_ready`` held high the head is the only entry in use,
   ``committed`` stays at 4 and ``m2s_wr_ready`` stays high. A write-back
   costs one host cycle.

Credits and buffer, 64 and 64 plus two
   At most 64 host lines can be in the engine at once, so the 64-entry SRAM
   queue never overflows even with every line in it. The two-entry output
   stage and R1 to R4 are extra room. The output stage is there for the drain
   rate, not for capacity. 64 credits sustain the channel's 0.8 lines per
   cycle while the controller's issue-to-credit loop stays within 80 ns.

``s2m_rsp_ready`` to the SRAM read address, about 520 ps
   1000 ps less 400 ps of external delay, 30 ps of uncertainty and the SRAM's
   50 ps address setup. The ready pin sits just north of the SRAM block.

Clock split, 335 ps against 350 ps
   45 ps root buffer, 40 ps gate and 250 ps for five buffer stages over about
   200 um. 15 ps remain.

Regional enable path, about 650 ps
   The request flops must see the clock within 80 ps of the latest sink, at
   about 255 ps, while the gate sees it at about 45 ps. From 1000 ps that
   takes about 210 ps, plus 30 ps of uncertainty and about 110 ps of
   clock-to-output and enable setup, leaving about 650 ps for the OR of four
   requests and the wire.

DRAM write outputs from the head register
   External delays are counted from the mean core_clk arrival at the port
   registers, so an output has 1000 - 500 - 30 = 470 ps after its register's
   clock. Counted from the ideal clock instead, the 335 ps insertion delay
   would leave about 135 ps, which a six-way read mux with its select fanned
   out to 674 bits cannot meet. The head register therefore drives
   ``dram_wr_addr`` and ``dram_wr_data`` directly and sits at the pins.
   Referencing inputs to the mean arrival costs hold buffers on up to 1,243
   input bits whose registers see the clock late, and these are counted in
   the area.

Throughput, 64 GB/s against 51.2 GB/s
   One 64-byte line per 1 ns cycle each way is 64 GB/s. A DDR5-6400 channel
   carries 6400 MT/s x 8 bytes = 51.2 GB/s, 0.8 lines per cycle. Scrub reads
   and write-backs therefore never throttle the host.

Read latency, 5 cycles against 6
   Five register stages from ``dram_rd_`` to ``s2m_rsp_valid`` with the buffer
   empty. The sixth cycle is kept for a transport stage if placed timing needs
   it.

Ranks
   Each rank adds 20 counters of 16 bits, ten devices on each of two
   subchannels. The first synthesis measured about 1,600 cells a rank against
   the 960 estimated, so ``RANKS`` (4 to 12) moves the cell count by about 13%
   either way. ``RANKS`` is chosen from the first synthesis to come nearest
   48,000 cells, and if it cannot, the planned size is corrected, never
   padded. ``RANKS`` 5 came nearest in the first synthesis, with 47,438 cells
   (commit ``ee2a983``). Leaf gates on the response buffer's output stage then
   removed about 3,000 cells, and ``RANKS`` 7 came nearest again, with 49,032
   cells (commit ``74ab31f``, run record "Synthesis: cell count and RANKS").

Power grid, 14 mV per rail
   2% of 0.7 V is 14 mV. The specification counts 3 mW per SRAM (4.3 mA).
   The sign-off analysis assigns each SRAM 5.25 mW (7.5 mA) from its
   workload, and the grid is sized for that figure. Resistances are the
   sign-off extraction's: M5 0.463 ohm a square, M8 and M9 0.401, and
   11.8, 8.2, 8.2 and 6.3 ohm a cut for V5 to V8. The nine buffer SRAMs draw
   about 68 mA from the south-west quarter, which has four VDD feed points,
   so each feed point near the SRAMs carries up to 16 mA. The first grid
   (0.8 um M8 and 1.6 um M9 straps, each net every 10.8 and 21.6 um) has a
   sheet resistance of 5.4 ohm a square for each net on both layers, and no
   VDD M8 strap under the feed points, so 15.9 mA ran 5 um along one M9 strap
   (1.2 ohm, 19 mV) before reaching M8. It dropped 68 mV (9.73%) at
   ``g_data[0]``. The present grid has 1.34 ohm a square on M8 and 1.44 on
   M9, a strap under each feed row, and twice the M5 width over the SRAMs.
   The budget at the worst SRAM is about 6.4 mV in the M8 and M9 mesh (read
   at the cells beside it) and 3.7 mV in the SRAM's M5 straps and via stacks,
   10.1 mV (1.44%) on VDD and 9.0 mV (1.29%) on VSS, measured by the
   sign-off command's own analysis script on the routed database of run
   ``eco-1`` with its grid rebuilt (run record "Power grid").

Repair margins, 20 ps of setup and 20% of slew and capacitance
   After global-route repair found no setup miss, detailed routing and
   extraction lost 16 ps (run ``eco-1``), so repair after the tree and after
   global route keeps 20 ps of setup margin. Long scan nets reached 380 ps of
   slew against 320 ps once extracted, so repair keeps 20% of slew and
   capacitance margin. Hold keeps 10 ps, because the hold misses of
   ``eco-1`` came from an SRAM clock that arrived late, which the channel
   buffers remove.

Routed-database ECO, 5 ps of setup and 4 ps of hold
   The ECO repairs on parasitics extracted from the routed wires with the
   sign-off extraction rules. On the ``eco-1`` database that extraction read
   -16.24 ps of setup and -22.02 ps of hold against sign-off's -16.13 and
   -21.67, so the extraction itself needs almost no margin. The margins
   cover the nets that the ECO changes, which are timed on placement
   estimates until they are routed again. The ECO then routes every net
   again, which in the release build moved the worst setup path from the
   repair's +11 ps to -3.96 ps. The threshold swaps that follow keep the
   wires, so their 5 ps margin covers only the extraction.

The design is flat, so no timing script across a hierarchy is needed.

Verification
============

Reference model
---------------

A Python reference model gives the encoder, decoder, line class, device,
error-codeword count and corrected data bit for bit. It runs the signature
search and keeps the fault proof of the Poison signature section as a test.
The testbench takes its expected values from the same rules.

Murphi models
-------------

``make model-murphi`` runs two models with rumur, outside CI, with
stuck-state deadlock detection on. Each rule is one core_clk cycle in which
every input is chosen freely. The script fails when a model reports an error or
runs past 300 s. It also builds each model with each of its fault constants
(``BROKEN``, and ``SHARED_WAIT`` in ``scrub_order``) set and fails unless the
expected counterexample appears.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Model
     - Checks
     - Leaves out
   * - ``scrub_order``, scrub read-modify-write in both slots against host writes
     - W1, W2, the six-entry FIFO, the ready and grant rules, ownership,
       cancel, the load-cycle abort and ``write_path_match`` in each slot, each
       slot's own wait count and the presentation of the slot pending first.
       Reads of two lines return in either order. At quiescence DRAM holds the
       newest host write of every line, a write-back never changes a line's
       data, host writes reach DRAM in acceptance order, the FIFO never
       overflows, no host line is accepted while the grant holds
       ``m2s_wr_ready`` low, every pending write-back with FIFO room is granted
       by its bound (from its own pending cycle, or two cycles after the
       previous grant) and the write path can always drain.
     - two scrubbed lines and one written only by the host, two host writes,
       a wait bound of 3 instead of 16, the read path folded into a return 2
       to 4 cycles after the read, data as the version of the host write, line
       class as write-back needed or not, resets, poison and scrub pacing. The
       bound is checked for lateness only, so a grant in the cycle after a
       grant would pass unseen, and the arbiter and the check share one count
       of committed entries
   * - ``credit_loop``, read credits and response buffer across a core reset
     - credit conservation in every state, no buffer overflow or output-stage
       overrun, responses in return order with none lost or repeated, the
       controller never above the credit count, no return after a reset of a
       read issued before it, and every credit can come home.
     - 3 credits and 3 queue entries instead of 64, two read path stages
       instead of four, data, the reset as one step seen by both sides in the
       same cycle (no synchronizer delay, no length), at most one read issued
       and one credit received a cycle

The figures are from one run of ``model/murphi/run.sh``, 168 s of wall time
in all with compilation, except the 4-credit run, which was made by hand
outside the script. ``scrub_order`` took 98 s on four threads, most of it in
the liveness proof, which runs on one.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - Model
     - States
     - Rules fired
     - Result
   * - ``scrub_order``
     - 631,980
     - 6,611,754
     - no error, liveness proved
   * - ``credit_loop``
     - 1,092
     - 8,172
     - no error, liveness proved
   * - ``credit_loop`` at 4 credits, by hand
     - 5,104
     - 50,304
     - no error
   * - ``scrub_order``, ``BROKEN``
     - 499,624
     - 4,491,995
     - "scrub write-back overwrites a newer host write" after 12 cycles
   * - ``scrub_order``, ``SHARED_WAIT`` (one wait count for both slots, cleared on every grant)
     - 150,916
     - 1,087,974
     - "write-back granted after its bound" after 8 cycles
   * - ``credit_loop``, ``BROKEN``
     - 15
     - 36
     - "read issued before the reset returns after it" after 3 steps

On the two-slot ``scrub_order``, three faults made by hand were each caught:
presenting the slot that became pending last, clearing each slot's wait count
on any grant (both as the bound), and a forced grant that ignores FIFO room
(as a FIFO overflow). Before it had two slots, four mutations made by hand
were each caught: no ``write_path_match`` at the
read transfer, no wait bound on the grant, freed credits dropped, and a bypass
that ignores the output stage's second entry. A bypass that ignores a queue
read in flight was not caught. With 3 credits and the modelled loop latency no
host line reaches R4 while a queue read is in flight with the queue empty, so
the model cannot show that the term is needed. It is kept as a precaution.

The models forced these rules into the specifications.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Rule
     - Given in
   * - W1 is loaded in ``G+1`` only if the write-back is still pending and
       not aborted, because a slot can be cancelled in ``G`` by the host line
       then in W1.
     - Write path
   * - ``dram_scrub_`` and ``dram_wr_`` transfers of one line in one cycle may
       be ordered either way. The write is then at the FIFO head, so
       ``write_path_match`` cancels the write-back.
     - Interface specification, Outcomes where requests meet
   * - Two scrub reads of one line return in the order they were requested,
       because returns are matched to the older slot. An early return of the
       newer read would let the older slot write stale data back. This case
       needs two slots, so it was found in ``scrub_order`` but not modelled.
     - Interface specification, Integration requirements
   * - The controller discards reads issued before a core reset, ignores
       ``dram_rd_credit`` while ``core_rst_n`` is low and presents no return
       in the eight cycles after it rises. The last two come from the
       engine's reset delay, which ``credit_loop`` does not model.
     - Interface specification, Integration requirements

Each counterexample became a testbench case. The ``scrub_order`` trace ends
ownership at the grant, and a host write to the scrubbed line accepted in the
grant cycle is overwritten by the stale write-back. ``+test=scrub_race``
holds ``m2s_wr_valid`` high with writes to other lines for the 16-cycle wait
and writes the scrubbed line in the forced grant cycle, and it expects the
write-back cancelled, ``scrub_cancels`` incremented and the host data in
DRAM. The ``credit_loop`` trace keeps a read across a core reset. Its return
after the release would free a credit that does not exist or give the host a
response it never requested. ``+test=resets`` resets the core with the
buffer full and reads outstanding, presents stale returns during the reset,
and requires exactly 64 credits back and no response to a tag from before
the reset.

Testbench
---------

The top-level testbench is self-checking and written from this specification
and the Interface specification. Its twelve runs are listed in
``tb/plusargs.txt``. All twelve pass under
``signoff run signoff/northing_ecc.toml --only lock,design,bench`` at commit
``7944bdb``. The resets and random runs hold each reset for its minimum, 32
core_clk cycles for the core and 8 cycles of its own clock for the ring and
the pacing counter.

.. list-table::
   :header-rows: 1
   :widths: 18 58 14 10

   * - Run
     - Checks
     - Review
     - Result
   * - ``+test=workload``
     - one line per cycle each way over 2,000 cycles, response latency of
       exactly 5 cycles with the host always ready, a full-rate host phase
       with scrubbing on in which ``m2s_wr_ready`` drops at most once per
       write-back, an idle stretch with every output idle
     - O3
     - pass
   * - ``+test=errors``
     - every device with random, stuck-at-0, stuck-at-1 and inverted values
       on clean and poisoned random, all-zero and all-one lines, two failed
       devices, 344 decoder and 48 encoder vectors from the reference model,
       log and counters compared
     - O1
     - pass
   * - ``+test=drain``
     - 64 lines in flight with no credit returned, then 64 responses on 64
       consecutive edges, random stalls on every port
     - O4
     - pass
   * - ``+test=scrub_race``
     - a host write to the scrubbed line at every offset from -8 to +40
       cycles of the scrub read, and at each position of a full-rate stream
       that covers the grant cycle at the wait bound, a host write held in
       the egress FIFO at the read
     - O2, L1, F1
     - pass
   * - ``+test=wait_bound``
     - write-back latency with the host busy equal to the idle latency plus
       16, ``m2s_wr_ready`` low exactly once per write-back
     - O3, L5
     - pass
   * - ``+test=ring``
     - reset value and access type of every register, busy and error
       replies, forwarding under load, replies held for an empty slot, core
       reset during a pending access
     - L4
     - pass
   * - ``+test=log``
     - log fill with a failed device and a later uncorrectable line, counters
       by subchannel, rank and device, push and pop in one cycle, counter
       clear during a stream of corrected lines, saturation
     - O5, F6
     - pass
   * - ``+test=resets +verilator+rand+reset+2``
     - each reset alone in mid-traffic with an access in the first allowed
       cycle after it, core reset with the buffer full, reads outstanding and
       stale returns presented during the reset, all three resets together,
       random initial state
     - L2, L3, F2, F3
     - pass
   * - ``+test=phases``
     - core reset at each of 48 offsets of a ring access, ring reset at each
       of 12 ring_clk offsets of a register write, ref reset at each of 40
       offsets of a Gray step
     - L4
     - pass
   * - ``+test=pace_slow``
     - core_clk at 1, 4 and 10 ns with the same scrub-read count per ref_clk
       tick
     -
     - pass
   * - ``+test=scrub``
     - walk and wrap, write-back only for corrected lines (fresh check
       symbols) and uncorrectable lines (poisoned), at most two reads
       outstanding, re-enable restarts the walk, pass and cancel counts
       held at 65,535 (one-line window, ``ref_clk`` at a quarter of
       ``core_clk``)
     -
     - pass
   * - ``+test=random +seed=5``
     - six rounds of random traffic, faults, stalls, ring traffic and
       scrubbing, each ending in a reset
     -
     - pass

The Review column names the rows of the Northing-ECC design review that the
run covers. The same sign-off run gave these figures.

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - Figure
     - Value
     - Run
   * - ``bench_gbytes_per_s``
     - 64
     - ``+test=workload``
   * - ``bench_empty_read_latency_cycles``
     - 5
     - every run that reports it
   * - load window
     - 1,233.25 to 3,233.25 ns
     - ``+test=workload``
   * - idle window
     - 5,670.25 to 7,170.25 ns
     - ``+test=workload``

The testbench does not check ``scan_out``, which is a chain output only in
the final netlist, nor the data outputs while their valid is low. Two
same-cycle outcomes of the Interface specification cannot be reached from the
ports and are not checked either. These are the count that a log push uses
when a pop happens in the same cycle, and a line total or the dropped count
incremented and cleared in one cycle.

Project scripts
---------------

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Script
     - Measures
     - Result
   * - ``scripts/scan_shift_sim.py``
     - pushes a pattern through every one of the 18 chains of the placed
       netlist in ``shift`` mode, simulated in Icarus
     - all 18 chains pass on an earlier placed database of the same flow in 108 s. A cut SI
       net in chain 5 is reported.
   * - ``scripts/reset_x_check.py``
     - every control output known after reset, with each reset held for its
       minimum (core 32 cycles), on the RTL and the synthesized netlist
     - passes on both. A reset removed from a copy of the RTL is reported.
   * - ``scripts/check_placement.py``
     - the floorplan and scan targets of a placed or final database and the
       flow settings. Utilization is taken from the floorplan database
       (standard cells and macros over the core, taps and fill not counted) and
       must be 54% within one percentage point, and height over width 1.4
       within 0.05. The macros are checked for count, site grid, edge margins,
       pin channels and the buffer block, and rows and cells for the macros'
       keep-outs. Every port must be on its edge and layers in the edge's
       order, with ``core_clk`` within 10 um of the middle and ``s2m_rsp_``
       starting within 10 um above the SRAM block. ``MAX_ROUTING_LAYER`` and
       the database's layers must be M7. The 18 chains are traced through
       buffers and inverters for their clock, members, balance within one flop
       and scan enable. The utilization of the database given, higher after
       repair and the clock tree, is printed and not judged. For an ECO
       database, ``--start`` and ``--added`` replace the balance rule: every
       chain must keep the members and order of the start database, and only
       the named flops may be added.
     - no misses on the ``release-3`` placed database (3 s) and on its final
       database (5 s, 54.08% at the floorplan and 58.56% in the final
       database). ``tests/check_placement_faults.py`` plants 24 faults in
       copies of either database and of the flow settings, at least one for
       each check, and each is reported on both (30 s and 72 s). A copy with
       one scan flop added to the first of the shortest core_clk chains
       passes. Against the intact database as
       ``--start``, that copy passes with the flop named in ``--added`` and
       fails without it, and a copy with a flop taken out of chain 3 fails
       (28 of 28 cases as expected on the ``release-3`` placed database, 42
       s). On the release 1.1 ECO database the check passes with chain 11 at
       818 flops.
   * - ``scripts/trunk_report.py``
     - core_clk insertion delay from the pin and skew over every flop and
       SRAM clock pin of each region (write, read, buffer, scrubber, log,
       always-on), in ``func`` and ``shift`` at SS, TT and FF, with ring_clk
       and ref_clk as their own rows. It fails at SS where a latency passes
       350 ps or a skew 80 ps. Latency is the late rising arrival with the
       SDC's 5% derate and its port driver. In ``shift`` the ``test_mode``
       case analysis is removed for the report, because OpenSTA passes no
       rising edge through a clock gate whose test pin is held at 1.
     - see the run records. A sink moved to the far corner on an unbuffered
       net is reported as a skew miss.
   * - ``scripts/power_check.py``
     - standard-cell power (total less macros) in the full-load and idle
       windows of ``+test=workload``, from a Verilator simulation of the
       netlist written from the database, read into OpenSTA as VCD. It fails
       above 15% or under 90% annotated pins.
     - see the run records. An idle window given the full-load activity is
       reported at 100%.
   * - SLVT share
     - at most 32% of cells
     - ``scripts/check_vt_share.py``: 7.6% on the ``place-3`` database
       (3,972 of 52,530 cells); with a limit of 5% it reports the miss.
