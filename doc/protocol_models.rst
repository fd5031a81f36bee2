Protocol models
===============

Two Murphi models check the walk and invalidation protocol and the bank
pipeline before the bank RTL is written. Both are checked with Rumur by
``make model``, which generates the checker's C, compiles it with
``-O2 -mcx16``, runs it on two threads and fails when a model reports an
error, when its log has no "No error found" line, or when it runs past
300 seconds. The run is not part of CI.

Walk and invalidation model (``model/walk.m``)
----------------------------------------------

The model holds the banks' miss-merge tables with ``walk_wait``, the walk
sharer with its slots, grants to a bank and a hart, the stop rule, the L2
with its credits and responses in any order, and invalidation with stale
marks and request epochs. Every bank message (grant, walk request, fill,
retry, invalidation) is an asynchronous step, so messages meet in every
order. A message that the receiving state does not expect is an error.

=========================  =====  ==========================================
Item                       Size   Note
=========================  =====  ==========================================
Harts                      2      Hart *h* uses ASID *h*
Banks                      2      Page *p* lives in bank *p* mod 2
Pages                      3
Walk slots                 3
L2 credits                 2      Returned one at a time after reset
Miss-merge entries         2      Per bank
Requests of hart 0         3      Pages 0, 1 and 2, so it can hold 3 walks
Requests of hart 1         1      Page 1, which meets hart 0 in bank 1
Mapping changes            1      Hart 0, ASID 0, followed by its invalidation
=========================  =====  ==========================================

The checks are:

=============================  ================================================
Check                          Form
=============================  ================================================
Fairness                       Invariant: while another hart waits and no slot
                               is free, no hart holds more than two slots
One live walk per page         Invariant over the miss-merge tables
Credits                        Invariant: credits held by the block, credits
                               still to come from the L2 and reads in flight
                               add up to the L2's count
Unexpected messages            Grant with no waiting miss, walk request with
                               no grant, fill or retry for an entry that is
                               not walking, two fills for one entry
Data                           No response after ``hart_inv_done`` carries
                               the removed translation, and no bank entry of
                               it is valid at ``hart_inv_done``
Deadlock                       No reachable state without a possible step
=============================  ================================================

Bank pipeline model (``model/bank.m``)
--------------------------------------

The model advances one bank by one ``clk`` cycle per rule firing. Each
cycle it takes at most one request into B0 and one side input (a grant, a
fill, or an invalidation). It holds the request queue with its bypass, the
macro port, the two lookup stages after the launch, the valid flops, the
pseudo-LRU bits, the fill read-modify-write, the invalidation scan and the
miss-merge table. The macro port takes one access per cycle in this order
of priority: fill write, fill read, scan read, the oldest waiting queue
entry, and the bypass from B0. The bypass launches the macro from B0
whenever no older request waits to issue.

=========================  =====  ==========================================
Item                       Size   Note
=========================  =====  ==========================================
Sets                       2      Page *p* lives in set *p*
Ways                       2      Pseudo-LRU is one bit per set
ASIDs                      2
Pages                      2      Four translations, two per set
Queue entries              2
Miss-merge entries         2
Table versions             2      An invalidation changes its ASID's version
=========================  =====  ==========================================

The checks are:

=============================  ================================================
Check                          Form
=============================  ================================================
No mixed word                  At the compare stage the result equals a
                               lookup of the word and valid flops either at
                               the launch or one cycle later
Neighbours kept                At the fill write the three other ways (one in
                               this model) are exactly as the fill read them
No page twice in a set         Invariant over the valid ways
Scan complete                  At the end of a scan no valid entry holds the
                               old version of the scanned ASID, and while no
                               scan runs every valid entry holds its ASID's
                               current version
One walk per page              Invariant over non-stale miss-merge entries,
                               and an assertion that a miss never allocates
                               while a non-stale fill of its page runs or the
                               page is valid
Exactly one response           A response for a free queue entry, or a second
                               response, is an error. Liveness: the queue
                               always drains, and every scan ends
=============================  ================================================

Results
-------

Both models were run by ``make model`` with Rumur 2025.02.02 on two
threads, with state packing off.

=========  ============  ===========  ========  ===============
Model      States        Rules fired  Run time  Result
=========  ============  ===========  ========  ===============
walk       10,300,228    53,491,326   252 s     No error found
bank       2,198,107     10,131,862   194 s     No error found
=========  ============  ===========  ========  ===============

The walk model is close to the 300-second limit, so any addition to it must
be paid for by a cut elsewhere. It was cut to the present size in steps.
With two requests of hart 0 on one page, mapping changes by both harts, a
separately sampled ``walk_wait`` and a response step between the bank and
the vector unit, it passed 30 million states without an error but did not
finish in 600 seconds. With slots made symmetric it finished its safety
search at 17.7 million states in about 460 seconds, but its liveness proof
did not finish, so the liveness check was removed.

Decisions
---------

The plan and the interface leave the following open. The models take the
reading given here, and the specification should state it.

1. A walk slot is reserved when the grant is sent, not when the walk
   request arrives. One grant per bank is outstanding at a time.
2. A stopped slot that has not yet issued its L2 read has nothing to drain
   and is free at once. A slot that is stopped while its grant is still
   outstanding sends the retry when the bank's walk request arrives.
3. The two oldest slots of a hart are counted in grant order, and a slot
   leaves its hart's order when its walk ends or is stopped.
4. At the start of an invalidation the sharer marks stale every slot of the
   ASID with an L2 read outstanding, draining slots included, and the epoch
   does not flip until those reads have returned. This keeps condition 2
   of ``hart_inv_done`` true for reads of stopped walks too.
5. The next invalidation starts only after the previous
   ``hart_inv_done``, so the epoch bit never has requests of two older
   invalidations at once.
6. The entry that allocates a miss-merge entry gives its hart to
   ``walk_wait``. With two harts on one ASID, a request of the other hart
   that merges is walked under the first hart's grant.
7. A miss that finds the miss-merge table full goes back to waiting in the
   queue and is looked up again.
8. A non-stale fill keeps its miss-merge entry matchable until the cycle of
   its macro write, and answers every request merged up to and including
   that cycle. A lookup launched before the write reaches the merge stage
   no later than that cycle, so it joins the same walk. Freeing the entry
   when the fill arrives would let such a lookup start a second walk for
   the page, against "one walk only" in the interface. That other reading was
   not run as a variant of the model.
9. A fill replaces the way that already holds its translation if there is
   one, then an invalid way, then the pseudo-LRU victim, and clears any
   other way that holds it, so no set holds a page twice. Only a global fill
   can find more than one such way.
10. A fill decides at arrival whether it is stale. A mark that arrives
    during its read-modify-write does not stop the write, and the scan is
    kept correct because fill accesses have priority over scan reads, so
    the scan reads the word after the write.
11. The valid flops are read in the compare stage together with the macro
    data, and a fill sets its valid flop in the cycle of its macro write.

Counterexamples
---------------

Neither model found a fault in the plan or the interface at the sizes
above. One trace of the bank model showed a fault of the model itself: a
request that missed during a fill whose entry had just been marked stale
was reported as a second walk for the page. The interface requires that
new walk, because no request joins a stale entry, so the check was
narrowed to non-stale fills. The testbench case that covers the same
ground is an invalidation of the ASID that arrives while a fill of that
ASID is in its read-modify-write, followed by a request for the same page:
the request must start a new walk and get the new translation.

What the models leave out
-------------------------

The walk model has one L2 read per walk instead of up to three, no walk
cache, no faults, no ``hart_inv_all``, no global entries, no reset in mid
traffic (its start state is the state after ``rst_n``), grants in any order
instead of round robin, and any waiting miss of the granted hart instead of
the oldest. Only hart 0 changes a mapping, and only once. No two requests
ask for the same page, so merging and the rule that nothing joins a stale
entry are checked only in the bank model. The sharer sees ``walk_wait``
without delay, and a response leaves on ``vu_rsp_valid`` in the step that
answers it, so a response still on its way to the vector unit when
``hart_inv_done`` pulses is not modelled. There is no liveness check:
deadlock is checked only as a state with no possible step, so a livelock,
or a miss that is never walked while other work goes on, is not found.

The bank model has no request or response credits, no response buffer, no
parity or permission check, no walk retry and no ``walk_wait``, and it
answers every request merged into an entry in the cycle of the fill. It
fills with one version of each translation, so it shows which version a
lookup returns but not its PPN.
