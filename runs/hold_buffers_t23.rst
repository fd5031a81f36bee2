T23's hold buffers by class and cause
=====================================

T23 (8b5ac0f) carries 9,962 hold buffers for its 9,180 flops: 7,021 from the
hold repair after the tree (``flow/top/cts.tcl``) and 2,941 from the ECO
(``flow/top/eco.tcl``). We sorted them by the path each one serves and read
the tree stage's database before repair (``5_1_cts_tree.odb``, placement
parasitics) to see why those paths fail. Three fifths of the buffers (5,932)
sit on scan links between flops under two different clock gates, or under
a gate and the ungated tree. Most of the rest (2,812) sit behind the input
ports.

How the buffers were sorted
---------------------------

Hold repair names its buffers ``hold<n>``, and every one of them in T23 is a
``BUFx2_ASAP7_75t_R``. ``scripts/hold_buffers.tcl`` lists them in a
database with the driver ahead of each chain of them and the timing
endpoints behind it (register and latch inputs, clock gate enables,
partition pins and output ports, reached through hold buffers and logic).
``scripts/hold_paths.tcl`` lists the worst hold path of every endpoint below
60 ps on the tree stage's database, at SS and FF, in the functional mode
with ``scan_en`` free (as the repair saw it) and in the shift mode, with the
launch and capture clock arrivals and the clock branch of every register.
``scripts/hold_classes.py`` gives each buffer the worst listed path among
its endpoints and sorts it by that path:

- a scan path ends on an ``SI`` pin, a lockup latch, a partition
  ``scan_in`` or a ``scan_out`` port. A link between two top flops is sorted
  further by their clock branches: the same leaf net or the same clock gate,
  two different gates, a gate and the ungated tree, or two leaves of the
  ungated tree;
- an input port path starts at a port other than ``scan_in``;
- a partition output path starts at a ``vtlb_bank`` output;
- the rest run from register to register.

A path fails by skew when it would meet the repair's 10 ps margin with the
capture clock, less its reconvergence credit, moved onto the launch clock.
Otherwise its data path is too short on its own. For a port the launch is
the register that the constraints take as its reference.

Counts
------

========================================  ===========  =====  =========
Class                                     After tree   ECO    6_final
========================================  ===========  =====  =========
Scan link, gate to other gate             3,163        809    3,972
Scan link, gated to ungated               1,351        609    1,960
Scan link, two ungated leaves             232          109    341
Scan link, same branch                    0            1      1
Scan, lockup latches and chain ends       1            28     29
Input ports                               2,128        684    2,812
Partition outputs                         122          505    627
Register to register                      24           196    220
Total                                     7,021        2,941  9,962
========================================  ===========  =====  =========

By the tree stage's slacks every class but the input ports fails by skew.
Of the input ports' 2,128 buffers after the tree, 201 sit on paths that
would fail even with the clocks matched, and the other 1,927 fail by skew
against the reference register. The 201 are the ``hart_inv_`` inputs into
``u_inv_ctrl``, whose registers sit beside their pins with 13 ps of data
path at FF, and ``apb_pwdata[20]``. In ``6_final``, 291 buffers on
partition outputs, 184 between registers, 153 on scan links, 27 at lockup
latches and chain ends and 32 on input ports serve endpoints that met the
margin before repair with placement parasitics. All but two of them are the
ECO's, and their paths failed only on the routed, extracted database, which
we did not read.

Scan links
----------

The top's flops are stitched in one serpentine over the die
(``flow/top/scan.tcl``), whatever their clock branch, and 3,774 of its 9,158
links join flops under two different clock gates or a gate and the ungated
tree. Before repair, at either corner and in either mode:

==================================  ======  ==================
Link                                Links   Below 10 ps margin
==================================  ======  ==================
Same leaf net or same clock gate    3,057   0
Gate to other gate                  2,618   2,461
Gated to ungated                    1,156   707
Two ungated leaves                  2,327   207
==================================  ======  ==================

A link has no logic, so the capture must come within about 30 ps
(the flop's clock to ``QN`` at FF) less 5 ps of hold time, the 8 ps
uncertainty and the 10 ps margin. Two flops under one gate share their
clock down to the gate's subtree, and the 5% early and late derates on what
they do not share cost little. A gated branch leaves the tree at the root,
with several pads ahead of its gate (eight in the example below), so a link from it to a neighbour on
another branch carries the derate on about 250 ps of unshared clock as well
as the nominal skew between the branches. The worst, at FF, between two flops
about 1 um apart::

    Startpoint: u_fault_regs.hart_fault_elem[35]$_SDFF_PN0_
    Endpoint: u_fault_regs.ack_q[5]$_SDFF_PN0_
      28.8   65.6 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_SL)
      12.8   78.4 ^ clock_pad_015979/Y (BUFx6f_ASAP7_75t_SL)
      ...  eight pads to the gate
      20.7  204.7 ^ u_fault_regs.g_hart[4].u_presented_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
       3.4  239.3 ^ u_fault_regs.hart_fault_elem[35]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
      30.2  269.4 v u_fault_regs.hart_fault_elem[35]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
       0.1  269.5 v u_fault_regs.ack_q[5]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)
       0.3  299.6 ^ u_fault_regs.ack_q[5]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
      -9.6  298.0   clock reconvergence pessimism
       4.3  302.3   library hold time
            -32.8   slack (VIOLATED)

Two flops under one gate, for comparison::

    Startpoint: u_walk_sharer.u_walk_cache.g_entry[9].tag[16]$_DFFE_PP_
    Endpoint: u_walk_sharer.u_walk_cache.g_entry[9].tag[10]$_DFFE_PP_
      34.2  274.6 v u_walk_sharer.u_walk_cache.g_entry[9].tag[16]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
       0.1  282.6 ^ u_walk_sharer.u_walk_cache.g_entry[9].tag[10]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     -31.0  259.6   clock reconvergence pessimism
             11.5   slack (MET)

Links between two ungated leaves fail where the leaves part high in the
tree. Of those listed at FF, the 2,095 that share enough of the tree for
28 ps or more of credit fail 95 times, and the 234 with less fail 112 times.

Input ports
-----------

An input is launched at its reference register with 0 ps of minimum delay
and captured at a port register, so the check sees the derates on the whole
insertion of both with no credit between them (about 27 ps at FF). On top
of that the reference register (``u_rsp_xbar.g_bank[0].buffer[51]``, behind a
clock gate) sits 7.4 ps before the register mean at FF (264.1 against
271.5 ps). The constraints choose it when they are read, and the stages
read them before any parasitics. Read after the placement estimate they
choose ``u_walk_sharer.slot_asid[42]`` at 271.2 ps. The port registers were
balanced at SS to within 12 ps of the mean, and at FF their nominal arrival
is 13.4 ps after the mean (3.9 to 19.1 ps). The data path is the input
buffer and its wire, 37 ps at FF. The worst ``clk`` input::

    Startpoint: hart_inv_asid[71] (input port clocked by clk)
    Endpoint: u_inv_ctrl.asid_q[71]$_DFF_P_
       3.2  244.6 ^ u_rsp_xbar.g_bank[0].buffer[51]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       0.0  244.6 v input external delay
      12.3  257.5 v input13535/Y (BUFx2_ASAP7_75t_L)
       0.5  258.1 v u_inv_ctrl.asid_q[71]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
       0.2  305.1 ^ u_inv_ctrl.asid_q[71]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       0.0  313.1   clock reconvergence pessimism
       3.9  316.9   library hold time
            -58.9   slack (VIOLATED)

The worst of all (-82.4 ps) is ``apb_pwdata[20]`` on ``pclk``, whose port
register hangs on a wire of 41 ps from its last clock buffer.

Partition outputs
-----------------

The partition clock pins are hung at SS so that pin and insertion reach the
top registers' mean. At FF the partition's insertion shrinks more than the
top's tree does, and the partitions' flops (pin 138.1 ps and 117.1 ps of
insertion) come 16.3 ps before the top registers' mean of 271.5 ps. They are
7.4 ps early at SS as well (401.8 against 409.2 ps), because the pins were
aimed at the ungated registers' mean of 402.2 ps, while the mean of every
register after legalization is 409.2 ps. The pins hang from the second level of the tree, so the
credit is small, and the spine's first register sits beside the pins::

    Startpoint: u_bank2 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_rsp_xbar.g_bank[2].r3[1]$_DFF_P_
      22.5   88.1 ^ clkbuf_1_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
      10.6  119.7 ^ u_bank2_clock_buffer/Y (BUFx12f_ASAP7_75t_SL)
     168.6  289.3 v u_bank2/rsp_elem[0] (vtlb_bank)
       0.1  289.4 v u_rsp_xbar.g_bank[2].r3[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
       0.4  297.8 ^ u_rsp_xbar.g_bank[2].r3[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -13.5  292.3   clock reconvergence pessimism
       4.0  296.3   library hold time
             -6.9   slack (VIOLATED)

Proposals
---------

We changed no stage script. Each estimate counts a buffer as saved in the
share of its endpoint's shortfall that the fix's gain in slack covers, from
the tree stage's slacks. The ECO's buffers on endpoints that met before
repair are not counted, and the port estimates overlap.

================================================  ==========  ========
Fix                                               After tree  6_final
================================================  ==========  ========
Top chains by clock gate, a latch at changes      4,514       5,932
Ungated flops stitched by leaf after the tree     135         165
Partition pins 8 ps later at FF                   101         283
Constraints read after the placement estimate     438         601
Port registers balanced at FF as well             675         919
30 ps hold budget on the inputs                   1,473       1,961
================================================  ==========  ========

- **Chains by clock gate.** ``scan_stitch`` in ``flow/top/scan.tcl`` would
  take the flops of each clock gate as one run, in its own serpentine, and
  the ungated flops in the die's serpentine, with a ``DLLx1`` clocked by the
  branch it leaves at every change, as ``stitch_scan_chains`` already does
  inside the partition (36 latches in B7). That is about 90 latches for the
  80 gates and the chain cuts. A gate's flops spread over a median of
  110 um (half-perimeter), so the top's own scan wire grows from about
  32.5 mm to 54.1 mm by the same placement, which the north band would
  have to carry. Hanging each gate from the ungated tree near its flops
  (``balance_clock_gates`` in ``flow/top/clock_balance.tcl``) would share
  the tree between neighbours without the wire, but we have no estimate
  for it.
- **Ungated flops by leaf.** After the tree in ``flow/top/cts_tree.tcl``,
  each chain's runs of ungated flops would be stitched again leaf by leaf,
  the leaves in the tree's depth-first order, so that neighbouring links
  share most of the tree.
- **Partition pins.** ``hang_partition_clocks`` would aim the pins at the
  mean of every register after balancing, and at the middle of the SS and FF
  offsets instead of at SS alone. About 8 ps later at FF is about 12 ps
  later at SS, which the partition outputs' setup at SS must allow for.
- **Input ports.** The tree and repair stages would read the constraints
  after ``estimate_parasitics``, and ``balance_port_registers`` would check
  its tolerance at FF as well as SS. A minimum input delay above 0 ps is an
  interface budget, not a flow change. At 30 ps it would stand for the
  sender's own clock to output, which the specification does not grant
  today.

Together the first, third and the two flow changes for the ports would
have saved about 5,900 of the 7,021 buffers after the tree.

Unchecked
---------

No fix was tried in the flow, so the savings and the latch count are
estimates, and the setup cost of moving the partition pins is not
measured. The ECO's 2,941 buffers were placed against routed, extracted
parasitics, while causes and estimates here come from placement
parasitics. The shift mode's paths were read only for their worst slack per
endpoint.

Reproducing
-----------

From the repository, with T23's databases in ``TOP_DIR`` and the
partition's views as in ``flow/top/top.mk``::

    HOLD_MODE=func HOLD_PATHS=paths_func.tsv HOLD_CLOCKS=clocks.tsv openroad -no_init -exit scripts/hold_paths.tcl
    HOLD_MODE=shift HOLD_PATHS=paths_shift.tsv HOLD_CLOCKS=clocks_shift.tsv openroad -no_init -exit scripts/hold_paths.tcl
    HOLD_MODE=func HOLD_LATE_SDC=1 HOLD_PATHS=paths_late.tsv HOLD_CLOCKS=clocks_late.tsv openroad -no_init -exit scripts/hold_paths.tcl
    HOLD_DB=$TOP_DIR/5_1_cts.odb HOLD_BUFFERS=buffers_tree.tsv openroad -no_init -exit scripts/hold_buffers.tcl
    HOLD_DB=$TOP_DIR/6_final.odb HOLD_BUFFERS=buffers_final.tsv openroad -no_init -exit scripts/hold_buffers.tcl
    scripts/hold_classes.py --clocks clocks.tsv --paths paths_func.tsv paths_shift.tsv \
      --late-paths paths_late.tsv paths_shift.tsv --register-mean 271.5 \
      --buffers after_tree=buffers_tree.tsv final=buffers_final.tsv

The register mean is the one ``hold_paths.tcl`` prints for ``clk`` at FF.
