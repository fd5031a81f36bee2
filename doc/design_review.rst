Tablan-VTLB design review
=========================

The plan, the first form of the specification, was reviewed before design
work by working concrete cases through it: ordinary operation, limits,
errors and mode changes, and the budgets. Every finding below was fixed in
the plan, and the specification and the interface specification carry the
fixes. A later review of the interface
specification found six more cases, listed in their own table.

The testbench runs named here (``workload``, ``random``, ``invalidate``,
``walks``, ``apb``, ``reset_core``, ``reset_apb``, ``reset_mix``,
``latency`` and ``faults``) all pass, and the README gives the commit of
that run. The checks that needed the clock tree, routing or the top's
chains through the partitions have since run on partition run B9 and top
runs T25 and T26, and each row gives the outcome with the record that holds
it. B9 passes the partition's full sign-off (SIGNOFF PASS, 28 checks,
``runs/t25_b9.rst``). T26 is T25's routed database taken through one more
ECO round, and it passes the top's full sign-off (SIGNOFF PASS, 29 checks,
``runs/t26_eco_fix.rst``). The project's own checks ran on T25's sign-off
parasitics, and flat timing and skew ran again on T26's. Three outcomes are
still open in ``signoff/pending``:

- the partition's utilization, 54.03% in B9, which is 3.2 um2 of cells
  over the 54% target
- the insertion inside ``u_bank0``, 225.0 ps in T25 against the budget's
  upper edge of 225 ps
- the partition's pin access in the six orientations that the top does not
  place

Because of the first two, and because a clean ``make signoff`` from an
empty build has not been completed, the design as a whole is not signed off
(README, section Status).

Findings of the plan review
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Hart 0 holds all eight walk slots, which is allowed while nobody
       waits. Hart 1 misses at cycle *t* with no slot free. Stopping one
       walk per cycle leaves hart 0 above two slots until *t* + 5, and a
       literal reading also fired the rule on hart 0's own misses, which
       left one hart alone about two useful slots.
     - High
     - The rule fires only for another hart's waiting miss, and then stops
       every walk beyond each hart's two oldest in the same cycle. A
       stopped slot belongs to no hart while its L2 read drains.
     - Walk model (2 harts, 3 slots) with the fairness invariant after
       every step. The ``walks`` run (30-cycle L2, hart 0 on every slot,
       then hart 1 misses), with fairness checked every cycle from the L2
       traffic, and hart 0 alone with 16 misses keeping eight walks with
       none stopped.
   * - DR-2
     - Bank 3 holds hart 0's miss on a valid/ready walk channel while
       hart 1's miss waits behind it. The sharer sees no other hart waiting,
       so hart 0 keeps eight slots for about 90 cycles.
     - High
     - Each bank reports every hart with a waiting miss on ``walk_wait``,
       and the sharer grants a bank and a hart.
     - The ``walks`` run (one bank with hart 0's miss ahead of hart 1's).
       Walk model with 2 banks.
   * - DR-3
     - Eight L2 reads are out with 30-cycle latency and ``rst_n`` alone is
       low for ten cycles. New walks reuse IDs 0 to 7 and take the old
       responses as their PTEs, so wrong pages are filled.
     - High
     - ``rst_n`` also resets the L2's side. The L2 returns all eight credits
       after release, the counter starts at 0, L2 inputs are ignored in
       reset, and ``rst_n`` lasts at least 128 cycles, above the L2's longest
       read of 100.
     - The ``reset_core`` run: ``rst_n`` alone at its minimum with eight
       reads out, a request in the first cycle after release, every page
       checked, and the L2 model never holding more than eight reads.
   * - DR-4
     - At one request per cycle the two previous requests still hold queue
       entries when the next reaches B0, so a bypass from an empty queue is
       never taken and a hit takes 11 cycles.
     - Medium
     - The macro read is launched from B0 whenever no older request waits
       to issue, and the entry is written in the same cycle.
     - The ``workload`` run reports a hit latency of 10 in every bank, and
       the ``latency`` run checks 10 for a hit to a bank with one miss
       outstanding.
   * - DR-5
     - Hart 2 issues gathers A and B on elements 0 to 7. A's element 5
       misses and B's hits, so B's answer comes first with the same lane,
       hart and element and is taken for A's. A permission fault on a high
       element can also arrive before a page fault on a lower one.
     - Medium
     - A 4-bit ``vu_req_id`` returns on ``vu_rsp_id`` and
       ``hart_fault_id``. The fault records say which fault wins and what an
       acknowledge in the cycle of a new fault does.
     - The ``latency`` run (two back-to-back gathers, the first missing and
       the second hitting on one element) and the ``faults`` run, every
       response paired with its request by the reference model.
   * - DR-6
     - With every partition port registered on both sides, the spine's
       ``scan_en`` register shifts its own chain's data in shift mode, so
       every bank's enables toggle and the bank chains fail the flush.
     - Medium
     - ``clk``, ``scan_en``, ``scan_in`` and ``scan_out`` are not
       registered. ``scan_en`` is a buffered tree from the top pin.
     - The scan shift simulation (``make scan-shift``) through the eight
       chains of a placed partition, and ``make scan-shift-top`` through
       the top's six chains, which pass through all 64 partition chains.
       On T25's final netlists the top's six chains and the partition's
       eight shift with no error (``runs/t25_b9.rst``), and so do T26's six
       (``runs/t26_eco_fix.rst``).
   * - DR-7
     - In shift mode both clocks come from one source, and ``clk`` has
       about 300 ps more insertion than the local ``pclk`` tree. The scan
       flop's D hold check does not depend on SE, so the functional
       crossing's D pins miss hold.
     - Medium
     - The shift constraints remove only the hold check on the ``clk``-side
       D pins of the crossing, with the reason written beside it (D is not
       selected while ``scan_en`` is 1).
     - Shift-mode timing at SS and FF, with hold reported on every ``pclk``
       to ``clk`` endpoint. T20's shift-mode misses between ``pclk`` and
       ``clk`` (-53.7 ps) were gone in T22 (``runs/t21_t22.rst``). T25's
       sign-off meets shift-mode hold at SS, TT and FF (+14.8, +14.4 and
       +2.9 ps), and T26's reads the same worst hold
       (``runs/t25_b9.rst``, ``runs/t26_eco_fix.rst``).
   * - DR-8
     - With the root on the north edge the bottom partition pins are about
       400 um down the trunk, the port registers sit near 435 ps of
       insertion, and the review charged this to the L2 output budget,
       150 ps short.
     - Medium, adopted in part
     - Port budgets count from the mean clock arrival at the port
       registers, so the budget charge does not apply. The long insertion
       still widens on-chip variation and makes the skew harder, so
       ``clk`` enters between rows 1 and 2 and is rooted at the spine
       centre, and the specification gives a latency budget beside the
       skew budget.
     - Before the tree, timing with the budgeted latencies on the port
       registers. After it, flat timing at SS and FF on ``l2_``, ``vu_`` and
       ``hart_``, with each port register's arrival against its mean. On
       T25's sign-off parasitics flat timing passes in both modes at SS
       and FF, with the worst hold +2.9 ps at FF where T23 missed by
       4.1 ps, and the skew across the levels is 79.7 ps at SS and 76.1 ps
       at FF (``runs/t25_b9.rst``). The latency budget, set again from
       T25's routed tree, is met by the partition pins (225.3 to 244.3 ps
       against 235 +/- 12 ps) and by the registers of both levels (397.3
       to 477.0 ps against 440 +/- 45 ps). The insertion
       inside ``u_bank0`` reaches 225.0 ps against 205 +/- 20 ps, over the
       upper edge by less than the printed digit, and is still open
       (``signoff/pending``). On T26's sign-off parasitics flat timing
       meets every slack in the same way and the skew at SS is unchanged,
       but the slew part of the check, added later, finds 20 cells just
       inside partition inputs over 0.32 ns at SS, which the last ECO
       round now repairs (``runs/t26_eco_fix.rst``).
   * - DR-9
     - With 100.44 um partitions and 8 um channels the origins are 32.000,
       140.440, 248.880 and 357.320 um. Only one row lands on the M4 tracks
       and one on M6, so about 240 pins on each of six partitions are off
       track.
     - Medium
     - Partition pins are on M4 and M6 only, and every origin and the row
       pitch are multiples of 0.192 um (8.04 um channels, a 32.064 um south
       band and a 40.704 um spine).
     - The top's floorplan check holds every partition pin of all eight
       instances to the top's M4 and M6 tracks, and passed on run T1.
       ``make bank-pin-access`` on B9's abstract reaches every pin in R0
       and MY, the two orientations the top places. MX and R180 end with
       120 and 128 violations, since a north-south flip of the 100.44 um
       outline puts the M6 pins 0.008 um off the top's tracks, and the
       four quarter turns give no access at ``clk``. Those six
       orientations are still open (``signoff/pending``). T25's route
       stage ends with no violation, where T23 kept 5 at two partition
       edges, and routing, DRC and LVS pass in the sign-offs of T25 and
       T26 (``runs/t25_b9.rst``, ``runs/t26_eco_fix.rst``).
   * - DR-10
     - The top's own flops were on six chains and the 64 partition chains
       came out separately. At about 350 flops a bank chain and 1,100 a top
       chain, chains that shift together differ threefold.
     - Medium
     - Each top chain runs through about ten partition chains and a share
       of the top's flops, balanced within 10%. Each partition's eight
       chains are balanced within 10%.
     - The scan reports of both levels, and the shift simulation's cycle
       count for each of the six chains. On T25's final database the six
       chains hold 6,321 to 6,620 flops, within the 10%, and each shifts
       for its full length. Each partition's eight chains hold 463 or 464
       flops in B9 (``runs/t25_b9.rst``).

Smaller corrections
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - The first bank hash sent page strides of 8 to 64 pages to one bank.
     - Medium
     - The hash folds all nine 3-bit groups of the VPN.
     - The hash is written once, in ``vtlb_pkg``, and the reference model
       computes it from the interface specification. No run sends
       power-of-two strides yet.
   * - S-2
     - Entries carry no hart, so two harts with one ASID and different
       page tables could hit each other's translations.
     - Medium
     - An ASID names one address space for the whole cluster.
     - An obligation of software, stated in the integration notes.
   * - S-3
     - A stale walk still running after ``hart_inv_done`` could read a
       page-table page that software has freed.
     - High
     - ``hart_inv_done`` waits until every stale walk has finished.
     - The ``invalidate`` run, which checks at ``hart_inv_done`` that no
       walk of the ASID is still reading, and the walk model.
   * - S-4
     - The walk cache held only pointers, and could hold one entry twice.
     - Low
     - It also holds superpage leaves and never holds one entry twice.
     - The ``walks`` run fills all sixteen entries with distinct pointers
       and checks that a second page under each of fifteen cached tables
       reads only its leaf (d7e5267). An insert replaces any entry that a
       lookup could confuse with it.
   * - S-5
     - Requests could be taken before every bank was out of reset, and a
       gated clock could miss a synchronous reset.
     - Medium
     - ``vu_req_ready`` stays low until every bank is out of reset, and
       clock-gate enables are forced on in reset.
     - The three reset runs, with an access in the first cycle each port
       may take one after reset.
   * - S-6
     - A fill could rewrite the other three entries of its word, and a
       response buffer smaller than its credit loop would stall.
     - Medium
     - A fill writes back its neighbours exactly as read, parity included.
       The response buffer has at least four entries, and the spine gives
       each bank five response credits for its four-cycle loop.
     - The bank pipeline model. The workload run at full rate. A parity
       error cannot be made from the ports, so no testbench run injects
       one.
   * - S-7
     - Each macro must count at least 2.5 mW in the IR analysis.
     - Low
     - None needed. The kit's Liberty gives about 2.8 mW for a macro
       clocked every cycle, so no power is added.
     - A project script (``make sram-power``) checks each macro's figure in
       the power report. T25's own checks read 2.82 mW for each macro
       (``runs/t25_b9.rst``).

Points left to the specification
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Point
     - Where it is settled
   * - When a fault record is final
     - Interface specification, section Fault records (presented and
       pending records, age before element)
   * - An acknowledge in the cycle of a new fault
     - Interface specification, section Fault records
   * - Each reset's minimum length
     - Specification, section Resets (128 ``clk`` cycles and 8 ``pclk``
       cycles)
   * - An APB transfer that meets ``presetn``
     - Interface specification, section Resets, and the specification,
       section Resets
   * - Miss-merge allocate and match in one cycle
     - The bank pipeline model and its list of decisions (protocol models
       document). A miss that finds the table full waits in the queue and
       looks up again.
   * - Valid bits read in the same stage as the macro data
     - Specification, section Hit pipeline (stage B2)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Status and cover
   * - R2-1
     - Software changes a hart's root PPN while that hart's misses wait. A
       walk granted after the write uses the new root for a request of the
       old address space and fills the bank with the wrong translation.
     - High
     - A ROOT write takes effect only once no request is outstanding, with
       ``vu_req_ready`` held low until then (interface specification,
       section APB registers).
     - Fixed. The ``apb`` run writes ROOT with misses outstanding and
       passes.
   * - R2-2
     - ``hart_inv_done`` could pulse while a response carrying the removed
       translation was still on its way to the vector unit.
     - High
     - Done also waits until every request taken before the scans and
       stale walks finished has been answered, counted by a one-bit epoch
       on each request (interface specification, section Invalidation).
     - Fixed. The ``invalidate`` run passes.
   * - R2-3
     - A new fault arrives in the cycle the hart acknowledges the old one,
       and the acknowledge clears the new record, which the hart never saw.
     - High
     - Each hart has a presented and a pending record, and an acknowledge
       only retires the presented one (interface specification, section
       Fault records).
     - Fixed. The ``faults`` run passes.
   * - R2-4
     - A fault of a younger instruction on a low element replaces an
       older instruction's fault, so the hart traps on the wrong one.
     - High
     - Records compare instruction age first, from ``vu_req_id`` in program
       order modulo 16 with at most eight instructions outstanding per hart,
       and then the element.
     - Fixed. The ``faults`` run passes.
   * - R2-5
     - The L2 returns its credits while the block is still in reset, and
       the credit counter loses them, so the walk port runs short of
       credits or stops.
     - High
     - The L2's first credit comes no earlier than 16 cycles after
       ``rst_n`` rises (interface specification, section L2 credits and reads).
     - Fixed. The reset runs, whose L2 model returns its first credit at
       exactly 16 cycles and then has eight reads outstanding, pass.
   * - R2-6
     - A hart starts to wait while a slot is free, and that slot is taken
       by a third hart in the same cycle. The stop rule, which fired only
       when a hart started to wait, never fires, and another hart keeps
       more than two slots.
     - Medium
     - The stop rule is evaluated in every cycle (interface specification,
       section Walk fairness).
     - Fixed. The ``walks`` run passes, and the walk model.
