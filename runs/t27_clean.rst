T27: the clean build from an empty build folder
===============================================

T27 is ``make -j2 NUM_CORES=8 TOP_THREADS=14 signoff`` in a fresh clone
whose ``build/`` started empty. Its partition is B9 again and its top is a
new run of the same flow on B9's views. It ran in legs, since a stop ends
every run and the whole takes longer than one working period; ``make``
took each leg up at the first stage whose inputs had changed, by the
content stamps of ``flow/common/stamp.mk``.

Legs
----

=================  ==========  =================================================================
Start (UTC)        Commit      End
=================  ==========  =================================================================
12-26 22:12        157159c     stopped by hand after 16 min, for memory beside another run's
                               detailed routing
12-26 22:58        157159c     the out-of-memory killer stopped the partition's routing (make
                               ended with rc 2) after 35 min, beside another run
12-27 00:46        157159c     stopped by hand after 78 min, in the partition's routing, to
                               leave the machine to another run's sign-off
12-27 03:10        8d02431     the partition to its views; the top from the clock tree through
                               the second ECO round; stopped in the last ECO round at the end
                               of a working period
12-27 09:12        8822f30     the last ECO round (``5_5_eco``) again, to its end at 10:27;
                               stopped by hand at 10:38 in finish, since the round's router
                               had left two shorts that no stage caught (below)
12-27 10:39        9f50abc     the new routing repair stage (``5_6_reroute``) stopped at once:
                               it set the routing layers' resistance before any Liberty had
                               set the units (ORD-0013)
12-27 10:40        9756144     the routing repair; stopped by hand at 11:53, its router at 2
                               violations from its fourth iteration on
12-27 11:53        e7d2e38     the routing repair on M2 to M6; stopped by hand at 13:01, the
                               same
12-27 13:02        7d4a09c     the routing repair with the layer above closed around each
                               violation; failed at 14:29 with 5 violations left (below)
=================  ==========  =================================================================

Commits between legs touched only stages that had not yet run, or the
make targets after them, so make at the last leg's commit rebuilds none of
the finished stages: 8d02431 to 8822f30 changed the last ECO round
(before it ran), the own checks, the hand-off and documents; 9f50abc to
7d4a09c add the routing repair stage, change ``make signoff``'s order and
add the excerpt script of the flat timing reports. The run goes on from
the routing repair, whose fourth version (below) has not yet run.

Partition
---------

The partition's stages ran at 8 threads and reproduce B9 exactly: its
netlist, DEF, abstract, Liberty of each corner and insertion files have
the same md5 as B9's. Its figures are B9's (sign-off below).

Top
---

The top was placed on 14 threads, where T25's placement ran on 6, and
legalization mirrored one more cell; from there on T27 is a run of its own
on the same scripts.

=======================  =========================================================
Stage                    T27
=======================  =========================================================
Placement                59,762 cells, 7,627.4 um2, 73.7% of the core
Clock tree               registers 376.7 to 414.1 ps at SS (spread 37.4 ps),
                         partition pins 220.9 to 227.2 ps; after repair setup
                         -0.7 ps at SS, hold +16.3 ps at SS and +7.6 ps at FF;
                         64,281 cells
Global route             setup -111.1 ps, TNS -6,240.1 ps (T25: -67.7 ps)
Detailed route           3,309 violations after the first pass, 3 after six
                         iterations
ECO 1 (extracted)        setup -111.2 ps, TNS -1,193.5 ps at SS, hold -15.5 ps
                         at FF; sizing to setup -40.0 ps; 1,071 hold buffers;
                         router to 0 violations; 65,426 cells
ECO 2 (extracted)        setup -9.6 ps, TNS -11.3 ps at SS, hold -12.2 ps at
                         FF, +4.5 ps on the last round's extraction; router to
                         0 violations; 65,444 cells, 8,416.3 um2
Last ECO round           28 drivers sized, 4 nets buffered, 4 clock buffers
                         moved; router at 2 violations after six iterations;
                         65,448 cells, 8,417.5 um2
Routing repair           three versions failed (2, 2 and 5 violations left);
                         the fourth has not run
=======================  =========================================================

The last ECO round gave partition inputs the design's slew limit for the
first time (``flow/top/eco_fix.tcl``, a run of its own since T26). At
SS on its own extraction it found 47 pins over 313.6 ps, the worst at
partition inputs::

  u_bank2/req_elem[6]: 499.0 ps, no larger BUFx2_ASAP7_75t_L meets 313.6 ps: BUFx4 after place25002
  u_bank7/req_lane[0]: 484.4 ps, no larger BUFx3_ASAP7_75t_L meets 313.6 ps: BUFx4 after place25404
  u_bank3/req_lane[2]: 475.1 ps, no larger INVx3_ASAP7_75t_R meets 313.6 ps: BUFx4 after _96043_
  u_bank5/req_lane[2]: 439.1 ps, no larger BUFx3_ASAP7_75t_L meets 313.6 ps: BUFx4 after place25468
  u_bank2/req_elem[4]: 423.1 ps, place25004 sized BUFx2_ASAP7_75t_L to BUFx8_ASAP7_75t_L
  ...
  u_bank0/fill_ppn[24]: 319.8 ps, place25063 sized BUFx5_ASAP7_75t_L to BUFx6f_ASAP7_75t_L
  ...
  clock: clkbuf_2_1__f_u_rsp_xbar.g_bank[1].g_slot[2].slot_clk (4 pins over, worst 70.5 ps) moved 30.0 um to its sinks' median
  Sized 28 drivers, buffered 4 nets, moved 4 clock buffers

Two shorts after the last round
-------------------------------

Each ECO round stops the detailed router after six iterations, and until
T27 the next round's router cleared what a round had left (T27's routing
stage left 3, the first ECO round 0). The last round has no round after
it. In T27 its router ended at two M6 shorts, and the stage, which checks
only that every net has a wire, passed them on::

  violation type: Short
        srcs: net:net25067 net:net25063
        bbox = (162.3250, 269.1840) - (162.5390, 269.2160) on Layer M6
  violation type: Short
        srcs: net:net25059 net:net25063
        bbox = (162.2770, 376.8960) - (162.5390, 376.9280) on Layer M6

net25063 is ``fill_ppn[24]`` to four partitions, whose driver the round had
sized. Its pin is on M4, between the M6 pins of ``fill_ppn[23]``
(net25067) and ``fill_ppn[25]`` (net25059). At u_bank3 (R0, west edge at
x = 162.432 um) its wire came down M7 at x = 162.512 um, inside the
partition's outline, to M6 at y = 269.2 um, then west on M6 and down M5
to its M4 pin. Inside the outline M6 is open only in the cut-outs around
M6 pins, so the via from M7 could land only in the cut-out of
``fill_ppn[23]``, on that pin. At u_bank1 it was the same beside
``fill_ppn[25]``.

A new stage, ``5_6_reroute`` (``flow/top/reroute.tcl``), takes the nets
that the last round's router report names, removes their wires, routes
them again and runs the detailed router until no violation is left. It
fails on a report line it cannot read, on a violation without a net or a
box, and on any violation left; its report reader was run on the real
report, an empty one, a missing one and one with an unread line, and
failed on the last two.

- Routed again on the flow's layers (9756144), the guide came down from M7
  as before, and the router stayed at 2 violations from its fourth
  iteration on (14, 4, 4, 4, 2, 2, ...). It was stopped after 12
  iterations, about 70 minutes in, most of them in the first two
  iterations, which sweep the whole die.
- Routed again on M2 to M6 only (e7d2e38), the router stopped at 2
  violations in the same way; it was stopped after its sixth iteration.
- Closing M7 0.6 um around each violation inside the outline (7d4a09c),
  over 162.432 to 163.139 um by 268.584 to 269.816 um inside u_bank3 and
  over 376.296 to 377.528 um inside u_bank1, moved the problem: after 64
  iterations (17, 6, 6, 5, 5, 3, ... 5) the stage failed with 5 violations,
  all on net25063. Its M7 run now went from 271.952 to 368.784 um along
  x = 162.320 and 162.512 um, and came down onto M6 at 285.776 and
  368.784 um, just outside the closures and still inside the outlines::

    violation type: Metal Spacing
          srcs: inst:u_bank1 net:net25063
          bbox = (162.4320, 368.7600) - (162.5390, 368.7680) on Layer M6
    violation type: Metal Spacing
          srcs: inst:u_bank3 net:net25063
          bbox = (162.4320, 285.7920) - (162.5390, 285.8000) on Layer M6
    violation type: Short
          srcs: net:inv_done\[1\] net:net25063
          bbox = (162.2930, 368.0640) - (162.3710, 368.0960) on Layer M6

  (and the two spacing markers again against the closures).

In the second ECO round's database, where the router had ended clean,
net25063 joined u_bank3's pin to u_bank1's on M3 and M2 in the spine
(x = 161.253 to 162.693 um), below every M7 wire. In both that database and
the last round's, no net other than net25063 has M7 within 0.8 um inside
the west edges of u_bank3 and u_bank1; the M7 tracks just outside them
(x = 160.0 to 161.9 um) carry 1 to 3 nets each.

The fourth version closes M7 along the whole edge at which a violation
lies, 0.8 um deep inside the outline (the pin cut-outs reach about 0.5 um
in): in T27 along the west edges of u_bank3 (162.432 to 163.232 um by
249.024 to 349.464 um) and u_bank1 (357.504 to 457.944 um), as a dry run
of the stage's selection on the last round's database prints.

The cause lies in the abstract as much as in the router: the partition
uses M2 to M6 and leaves M7 to the top, so the top may route M7 over a
partition's edge and come down into any M6 pin's cut-out. An M7 obstruction
over the cut-outs in the abstract would close that for every stage, but it
changes the abstract, which the top reads at its floorplan, and so the
whole top run; the repair stage closes it only for the nets that it routes
again. (T28 closes it at the top, below.)

End of T27
----------

The fourth version of the routing repair started at 14:33 (f874503) and
was in its detailed routing when the working period ended, which stopped
it; its first iteration had ended at 193 violations. Before the next
period the machine was replaced, and T27's build folder went with it, so
its report was never read and none of its stages remain. T27 therefore
ends here, at the last ECO round, without sign-off.

The next clean run, T28 (``t28_clean.rst``), starts again from an empty
build folder, with M7 closed over every M6 pin hole of the partitions from
the top's clock tree stage on, so that no top wire can come down into a
hole from above. The closure goes in at the top, not in the abstract: the
top's M7 supply straps run over the partitions, and one of them lies over
the pin holes of every west partition (x = 121.152 to 121.696 um, the holes
121.272 to 121.728 um), where an obstruction of the partition's own would
meet a supply wire.
