Arlberg-STLB verification
=========================

The block is verified at its ports by one self-checking testbench (``stlb_tb``) with a
reference model (``stlb_model_pkg``), both written from *Arlberg-STLB interface* by an author
other than the RTL's. The protocol rules were model-checked first, as *Arlberg-STLB protocol
models* describes. The sign-off command runs the bench on the RTL, draws mutants, and later
runs it again on the synthesized and final netlists.

Reference model
---------------

The model holds the hashing with the reset keys, an exact copy of the array with the candidate
walk, victim choice, moves and in-place updates, the stamp and ``EPOCH``, the invalidation
kinds, the miss queue with merging, tags and stale marking, the pending requests and the
register map. In a quiet array it predicts hit or miss exactly: a predicted hit must return the
model's entry at edge 6 with no walk. Where the interface note leaves the order free, either
outcome is accepted, but the data must be the walker's translation for that page at some time
the order allows. The walker's page table keeps versions, so a translation stays acceptable
until the ack of the invalidation that removes it.

Runs
----

Each run is one plusargs entry of the bench in ``design.json``. Every run checks every response
against the model, the hit latency bound, that no port accepts while its logic is in reset, ack
order and miss tags, and prints ``FIGURE hit_latency_cycles``.

Every run starts with a power-on reset of all three domains, eight core cycles long. The resets
are high at time 0 and fall a quarter of a core period later, before the first clock edge. A
reset that is low from time 0 has no falling edge in simulation, so the asynchronous reset flops
would keep their random start values at the first edge, where the RTL assertions in the miss
queue and the response queue could fire on them.

============ ===================================================================================
run          what it covers
============ ===================================================================================
workload     hot and cold pages with one fill per 128 lookups and a walker delay of 30 to 90
             cycles; prints ``lookups_per_cycle`` and the bounds of a full-load and an idle
             window, whose activity gives power
resets       each reset alone in mid-traffic and the first access after it (DR-6), a stale fill
             after a core reset (DR-7), an AXI write held through a core reset and an
             interrupted commit answered with SLVERR (DR-13), a core reset with ``scan_mode``
             high
inval        the eight kind codes, global pages, pages inside a 1 GB page, the stale-walk case in
             a 4 KB and a 2 MB variant (DR-11), hits during scans (DR-1), accesses after a long
             idle period (DR-4), a walk answered by its first fill under back-to-back
             invalidations of another VMID, and a held walk across each kind, walked again only
             when the kind, VMID, ASID or 1 GB region concerns it
replace      exact replacement: equal roots, moves along a chain, 400 pages in one pair with a
             short ``EPOCH``, a page streamed during its own insertion (DR-3), in-place update,
             multi-hit priority, a refresh that decides the victim, the model's stamps and
             victims over 6,000 fills against the replacement rule (DR-5)
regs         reset values and all key words, unmapped and read-only addresses, strobes, staged
             keys, a ``COMMIT`` write with bit 0 clear, commit with a disabled way (DR-8), fills
             with disabled ways (DR-15), lookups with every way disabled and with disabled pairs
parity       ``PARITY_INJECT`` of each value; the error counts as a miss and drops the entry; a
             failed entry ranks as invalid in the walk; failed entries in both ways of a pair
             read by one lookup, in two pairs on consecutive edges, at two and five indexes of
             one way and in three ways read back to back, each counted once and written
             invalid; one entry read twice; readers taken as a ``COMMIT`` or a BIST run begins;
             a fill in another pair 1 to 20 edges before the reader; a fill over the failed
             entry's own position in each way, from 2 edges before the reader to 16 after it,
             whose new entry must still hit
walker       fault fills, wrong tag or key, a second fill for one tag, out-of-order fills,
             merging, held miss and ack ports, random back-pressure (DR-7)
full         15 walks out and one more miss (DR-2), all 64 IDs on one page and on 16 pages,
             response back-pressure, a miss answered under continuous hits (DR-12)
merge        lookups that keep merging into a held fill do not hold back a later fill or an ack
mbist        IDCODE, BYPASS, MBIST_STATUS before, during and after a run and polled through its
             end, ports closed during
             BIST, lookups after a full and an aborted run (DR-14), aborts by the run bit and by
             ``tap_trst_n``, a run withdrawn while a scan invalidation delays its march,
             ``MBIST_STATUS`` after a TAP reset in both toggle states of the status hand-over
ways         lookups that differ from a present entry in one VMID, ASID or size, in each way
ports        AXI responses held by ``bready`` and ``rready``, an AXI read cut by a core reset,
             TAP shifts through Pause-DR and Pause-IR, also straight from Capture to Exit1
============ ===================================================================================

Results
-------

We ran ``signoff run signoff/stlb.toml --only lock,design,bench,coverage,mutants`` on commit
2f738c4. All twelve runs pass on the RTL, and the workload run gives 0.945 lookups per cycle
and a worst hit of 6 cycles. The ``parity`` run now takes 64,462 cycles and ``mbist`` 107,900.
On release 1.1's RTL (commit 4674db6) the ``regs``, ``inval`` and ``parity`` runs fail on the
cases of the first mends, and on the RTL before the parity and TAP reset mends (commit
e70e00d) ``parity`` fails with +1 where two failed entries of one way were read, and
``mbist`` reads 0x000 after a TAP reset that follows a core reset.

The mutant check caught 27 of 30 general mutants (the bar is 26) and 16 of 20 control mutants
(the bar is 14), with one more control mutant proved equivalent. Three general mutants
survive:

- ``u_mbist.u_tap_reset_sync.q`` stuck at 0: the controller sees the TAP in reset for good
  and publishes its unchanged status at every hand-over, which no port shows, since the TAP
  then reads the same words;
- ``parity_inject_done`` in the root-read state: ``PARITY_INJECT`` clears a few cycles early,
  which no port shows;
- a miss-queue entry state after allocation: the held-miss test behaves as on the correct RTL.

Four control mutants survive: a bit of the saturated counter value, MBIST fail bits sampled
while waiting for the grant, a way's size bit in the kind 5 match, and the refresh unit's
compare of a failed entry's position with an array write in the result's own cycle. Without
that compare, a failed entry whose position a fill writes in that cycle is counted and its
invalid-write removes the new entry. The ``parity`` run's sweep of such fills did not reach
that cycle, so it now sweeps each way from 2 edges before the reader to 16 after it and looks
the new entry up again. With that bench the 12 runs pass on the RTL (``--only
lock,design,bench``, ``parity`` in 133,584 cycles), and the ``parity`` run fails on the compare
stuck at 0 in way 3 (``tests/cases/refresh_mutant_written_now.patch``, ``make bench-bad``):
the new entry's lookup walks. The mutant check of the sign-off run on the second layout run's
final database (this bench, commit 2d5dd47) caught 27 of 30 general and 17 of 20 control
mutants, with one proved equivalent. The compare is now caught by ``parity``, and the other
six survivors are those listed above.

The BIST mode flop has one copy for each way since commit d26b504, set and cleared by two
decoded conditions. On that RTL we ran ``--only lock,design,bench`` (the 16 items pass) and
``--only coverage,mutants``: 99.84% of lines and 99.51% of branches, 27 of 30 general mutants
and 17 of 20 control mutants caught, with one control mutant proved equivalent. The three
general survivors are those above. The control survivors are the counter bit, the MBIST fail
bits sampled while waiting for the grant, and the clear condition of the mode flops in the
march state with the run bit inverted. With that mutant the mode flops fall one cycle into
the march, so the macros stay with the functional side, every compare is off and the run
reports a pass. The bench's macro model has no faults, and the flush after every run writes
every position, so a run without compares looks the same at the ports as a real one, and we
found no bench run that can tell them apart. The kind 5 size bit mutant is not among this
RTL's draws.

Coverage
--------

The coverage check builds the RTL with Verilator line coverage and counts the lines and the
branch arms (both arms of every ``if`` and ``?:``, every case item) that the twelve runs reach
together. The bar is 90% for each. The first two rows are release 1.0.1's RTL, with the bench
before and after the cases below were added; the third is release 1.2's RTL and bench, from the
run above.

========= ======================== ======================
bench     lines                    branches
========= ======================== ======================
before    1,170 of 1,177 (99.41%)  583 of 592 (98.48%)
1.0.1     1,175 of 1,177 (99.83%)  590 of 592 (99.66%)
1.2       1,224 of 1,226 (99.84%)  605 of 608 (99.51%)
========= ======================== ======================

In release 1.2 three branch arms are not reached: the two below and one that was not looked up.

The seven branches that were reached for the first time come from these cases:

- a BIST run withdrawn while its request waits for a 512-slot scan invalidation (``mbist``);
- a ``COMMIT`` write with bit 0 clear, which must be answered at once and change nothing
  (``regs``);
- a core reset with ``scan_mode`` high, so that ``rst_n`` drives the core reset directly
  (``resets``);
- TAP paths from Capture-DR and Capture-IR straight to Exit1, with the captured IDCODE and
  BYPASS bits checked after Pause-DR (``ports``).

Two of them are out of reach of any input that the interface note allows:

- In the register block, the arm for a write whose address and data are both held while
  ``write_ack`` is still high from the previous write. ``write_ack`` falls one core cycle after
  the write request does, which is before the next AXI edge, and a new write is taken only
  after the previous B response.
- The sticky BIST fail bit of a way slice. It is set only when a macro returns other data than
  the march wrote, and the macro model has no faults.

A BIST run that is withdrawn before its march begins, while a scan invalidation delays it,
reopens the ports without a flush. The lookups after it still hit their old entries.
The interface note now states this case: a request withdrawn before the march has written a
word owes no flush. The bench still accepts both outcomes there, so it would not see a flush
that the note does not ask for.

The bench reaches only the block's ports, so it cannot delay one status bit inside the block.
``make check-status-crossing`` simulates the BIST controller and the TAP alone in Icarus, with
the pass bit 50 ns late at the TAP, and polls ``MBIST_STATUS`` back to back through the end of
16 runs: every capture must read running (0x400) and then done and pass (0x003).
``make check-status-crossing-bad`` runs it on release 1.1's per-bit synchronizers
(``tests/cases/status_crossing_release_1_1.patch`` applied to a copy of the RTL), where a
capture reads 0x001.

Not checked
-----------

- BIST fail detection: no fault can be injected into a macro from the ports.
- Scan shift. ``scan_en`` and ``scan_in`` are held at 0, and ``scan_mode`` is raised only
  around one core reset. The scan shift simulation of the netlist covers the chains.
- Counter saturation, which needs 2^32 events.
- The ``dropped_refreshes`` counter beyond the cases where it must stay 0.
- The STATUS flush bit, which cannot be read while the flush holds the AXI readies low.

Release 1.1: invalidation kind 5
--------------------------------

The bench of release 1.1 is the bench above with ``eco/eco1/bench.patch``, written from the
revised interface note by someone other than the author of the RTL patch. It adds no run. The
reference model removes, for kind 5, every valid entry of the VMID that is not global; kinds 6
and 7 act as 4; and a scan writes a parity-failed entry invalid without counting it, as the
note says, where the model had given up its exact counters. The page table needed no change.

============ ===================================================================================
run          kind 5 cases
============ ===================================================================================
inval        non-global pages of one VMID in every size and three ASIDs removed, its global pages
             and another VMID's pages kept, with a VA and ASID in the payload that the kind must
             ignore, then kind 3 on the same VMID removing the globals; parity-failed entries of
             both VMIDs dropped without counting; a fill of the VMID one edge before, at the same
             edge and one edge after, and a global fill at the same edge; lookups queued across
             the scan; kinds 5, 6 and 7 in the old loop of codes
resets       kind 5 and a lookup presented during a core reset, each taken at the first edge its
             port opens
regs         kind 5 held while a key commit is pending, and a commit written during a kind 5 scan
mbist        a BIST request during a kind 5 scan, a kind 5 held while BIST owns the array, and one
             presented with a TAP reset
============ ===================================================================================

The six mutants of the new logic in ``tests/cases/eco1_mutant_*.patch`` (no scan for kind 5,
the flag ignored by the ways, the flag in pair 0 only, kind 5 compared as 2, the flag raised
for kind 3, kind 6 decoded as 5) each fail the bench (``make eco1-bench-bad``): test=inval or
test=resets reports a walk for a page that must hit or an answer for a page that must miss.
The kind 3 step of the first case was added because the old kind 3 test has no global page in
its VMID, so the flag raised for kind 3 would have survived; that survival was not measured.

Not repeated for kind 5: the AXI reset, which does not close the walker port, and the core
reset with ``scan_mode`` high.
