Tablan-VTLB integration notes
=============================

Tablan-VTLB is the vector TLB and page-walk sharer of one cluster. It sits
between the vector unit and the cluster L2, serves the cluster's eight
harts, and is delivered as one hardened block ``vtlb`` that contains eight
copies of the bank partition ``vtlb_bank``. The ports, registers and
protocols are specified in the interface specification. These notes list
what the chip must provide and what each neighbour must do.

Clocks and resets
-----------------

=============  ==============================================================
Port           What the chip provides
=============  ==============================================================
``clk``        1.0 GHz core clock, running whenever ``rst_n`` is low
``pclk``       200 MHz APB clock, asynchronous to ``clk``, running whenever
               ``presetn`` is low
``rst_n``      Active low, asserted asynchronously, at least 128 ``clk``
               cycles. It must reset the L2's side of the walk port at the
               same time.
``presetn``    Active low, asserted asynchronously, at least 8 ``pclk``
               cycles
=============  ==============================================================

Either reset may be applied alone, at any time, and their release order is
free. Every flop has a synchronous reset, so a reset takes effect only with
its clock running. In shift mode ``clk`` and ``pclk`` both carry the
100 MHz shift clock from one tester source, and both resets are held high.

The port budgets count from the mean clock arrival at the block's port
registers. The first estimate of that arrival is 360 ps after the ``clk``
pin at the slow corner, and the hand-off Liberty gives the value of the
routed block. A neighbour's registers should be clocked at that same time,
so the chip's tree must reach the ``clk`` pin earlier by the block's
insertion, or the chip's own budgets must allow for the difference.

Vector unit
-----------

The vector unit must keep these rules, on which the block's ordering and
fault reporting depend.

* It never has two requests outstanding with the same hart, ``vu_req_id``
  and ``vu_req_elem``.
* It assigns ``vu_req_id`` to each hart's instructions in program order,
  modulo 16, and has requests outstanding from at most eight instructions
  of one hart. The fault records use this to tell an older instruction from
  a younger one.
* It takes every response in the cycle it is driven, up to one per lane per
  cycle, in any order within a lane. There is no backpressure.
* It sends on ``vu_req_asid`` the ASID of the requesting hart.
* It allows ``vu_req_ready`` to stay low for as long as the block needs.
  Ready is low during ``rst_n``, until every bank has left reset, and while
  a ROOT write waits for every outstanding request to be answered.

Harts and software
------------------

A hart traps on its presented fault record and then acknowledges it with
``hart_fault_ack``. An acknowledge counts only while ``hart_fault_valid`` is
1, an acknowledge in the cycle right after an accepted one is ignored, and
the presented record changes exactly two cycles after the acknowledge. A
record that the block drops always belongs to a younger instruction, or to
a higher element of one already recorded, so the hart must replay younger
instructions after the trap.

A hart starts an invalidation with a one-cycle pulse on ``hart_inv_valid``
and has at most one outstanding. It must wait for ``hart_inv_done`` before
it frees a page-table page of the old mapping or reuses the ASID. Requests
taken while an invalidation runs can get the old or the new translation,
so a request that must see the new mapping is issued after
``hart_inv_done``.

Software must give every hart that uses one ASID the same root page table,
because an ASID names one address space for the whole cluster. The block
never writes the A and D bits, so software sets them in every leaf. A
hart's root page number is written over APB before its first request.

L2
--

The L2 must keep these rules on the walk port.

* It returns all eight credits after reset, at most one per cycle, the
  first no earlier than 16 cycles after ``rst_n`` rises. After that it
  returns one credit per read, no earlier than the read's response.
* It answers every read once, in any order, at most one response per cycle
  and at most 100 cycles after the read, with ``l2_rsp_error`` set for a
  read that failed.
* Its side of the port is reset by ``rst_n`` together with the block. It
  drops every read that it holds and returns no response to a read issued
  before ``rst_n`` fell.

APB
---

The block is an APB3 slave with a 12-bit address on ``pclk``. Every
transfer crosses to the ``clk`` domain and back, so ``apb_pready`` rises a
few ``pclk`` cycles into the access phase. The master must also allow a
longer wait while ``rst_n`` is low and while a ROOT write waits for the
block to drain. An unmapped address or a write to a read-only register
ends with ``apb_pslverr``.

Timing
------

Every budget holds in functional mode and counts from the mean clock
arrival at the port registers. Every functional input goes straight to a
register and every functional output comes straight from one.

==================================  ==========  ==========  ============
Interface                           Input       Output      Clock
==================================  ==========  ==========  ============
Vector unit (``vu_``)               400 ps      450 ps      ``clk``
Harts (``hart_``)                   450 ps      450 ps      ``clk``
L2 walk port (``l2_``)              550 ps      550 ps      ``clk``
APB (``apb_``)                      2.5 ns      2.5 ns      ``pclk``
Scan (``scan_in``, ``scan_out``)    2.0 ns      2.0 ns      shift clock
==================================  ==========  ==========  ============

Scan
----

The block has six scan chains, ``scan_in[5:0]`` to ``scan_out[5:0]``, of
about 4,830 flops each by first estimate. Each runs through about ten of
the partitions' chains and part of the top's own flops. ``scan_en`` is 1 for
the whole of shift and 0 in functional mode. It goes unregistered through a
buffered tree to every scan flop and clock-gate test pin. The ASAP7 scan
flop has only an inverted output, so a chain's data can arrive inverted.
The scan report of the hand-off gives each chain's exact length and
inversion. The SRAM macros are not on any chain, and their wrappers hold
chip enable low while ``scan_en`` is 1. Only shift is a timed mode, so
capture runs at the shift frequency.

Layout
------

The outline is a rectangle of about 291 x 506 um, fixed at RTL freeze from
the partition's utilization. Signals use M1 to M7, and M8 and M9 carry the
supply mesh. The supply pins are the M9 straps of that mesh, and the chip's
bumps must land on them at the sites used in the block's IR analysis, which
are listed in the power-grid script. Each bump needs a pad of at least 16 um
that joins every strap of its net beneath it. The IR budget inside the block is 3%
of the supply, so the chip's own drop to the bumps is not part of it.

A 30 x 30 um keep-out in the south-west corner is reserved for the
cluster's process and voltage monitor. The block puts no cells and no M1 to
M7 there, while its M8 and M9 mesh passes over it.

=================  ==============================================
Edge               Pins
=================  ==============================================
North              ``vu_``, ``hart_``
South              ``l2_``
West               ``apb_``, ``pclk``, ``presetn``, in the channel
                   between bank rows 2 and 3
East               ``clk``, ``rst_n``, ``scan_en``, ``scan_in``,
                   ``scan_out``, in the channel between bank rows
                   1 and 2
=================  ==============================================

On each edge the pins of one interface are grouped by lane or hart, and
within a lane or hart by field and bit, in the order of the interface
specification's port tables. The abstract gives every pin's exact position.

The partition abstract ``vtlb_bank`` is 120.0 x 100.44 um by first
estimate, with its 239 signal pins on M4 and M6 along its spine-facing edge
and its supply pins on M6 straps. The chip needs it only for flat timing
or for a layout view that shows the hierarchy.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout and writes it to
``build/handoff/``. Each Liberty view is written in a session with one
corner loaded.

===================  ========================================================
View                 Files
===================  ========================================================
GDS                  ``vtlb.gds``, with both levels merged
LEF                  ``vtlb.lef`` and ``vtlb_bank.lef``
Liberty              ``vtlb_slow.lib`` and ``vtlb_fast.lib``, and the same
                     pair for ``vtlb_bank``
Netlist              ``vtlb.v`` and ``vtlb_bank.v``, after scan insertion
SPEF                 One file per level and corner
SDC                  ``vtlb.func.sdc`` and ``vtlb.shift.sdc``
===================  ========================================================

The kit has no layout for ``fakeram7_64x256``, so the GDS holds each macro
as an empty cell of that name, to be replaced by the chip's SRAM layout.
The macro's Liberty has a single typical view, so timing through the
macros is an estimate at both corners. For flat timing, read both netlists,
link ``vtlb``, and read each level's SPEF, the partition's for each of
``u_bank0`` to ``u_bank7``.
