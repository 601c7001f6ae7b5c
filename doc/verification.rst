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

============ ===================================================================================
run          what it covers
============ ===================================================================================
workload     hot and cold pages with one fill per 128 lookups and a walker delay of 30 to 90
             cycles; prints ``lookups_per_cycle`` and the bounds of a full-load and an idle
             window, whose activity gives power
resets       each reset alone in mid-traffic and the first access after it (DR-6), a stale fill
             after a core reset (DR-7), an AXI write held through a core reset and an
             interrupted commit answered with SLVERR (DR-13)
inval        the eight kind codes, global pages, pages inside a 1 GB page, the stale-walk case in
             a 4 KB and a 2 MB variant (DR-11), hits during scans (DR-1), accesses after a long
             idle period (DR-4)
replace      exact replacement: equal roots, moves along a chain, 400 pages in one pair with a
             short ``EPOCH``, a page streamed during its own insertion (DR-3), in-place update,
             multi-hit priority, a refresh that decides the victim, the age model over 6,000
             fills (DR-5)
regs         reset values and all key words, unmapped and read-only addresses, strobes, staged
             keys, commit with a disabled way (DR-8), fills with disabled ways (DR-15)
parity       ``PARITY_INJECT`` of each value; the error counts as a miss and drops the entry; a
             failed entry ranks as invalid in the walk
walker       fault fills, wrong tag or key, a second fill for one tag, out-of-order fills,
             merging, held miss and ack ports, random back-pressure (DR-7)
full         15 walks out and one more miss (DR-2), all 64 IDs on one page and on 16 pages,
             response back-pressure, a miss answered under continuous hits (DR-12)
merge        lookups that keep merging into a held fill do not hold back a later fill or an ack
mbist        IDCODE, BYPASS, MBIST_STATUS before, during and after a run, ports closed during
             BIST, lookups after a full and an aborted run (DR-14), aborts by the run bit and by
             ``tap_trst_n``
ways         lookups that differ from a present entry in one VMID, ASID or size, in each way
ports        handshakes held for several cycles on the AXI and walker ports
============ ===================================================================================

Results
-------

All runs pass on the RTL, together in about 2 s of simulation after a Verilator build of about
5 minutes. The workload run gives 0.944 lookups per cycle and a worst hit of 6 cycles.

The mutant check of the sign-off command, on the bench of twelve runs, caught 26 of 30 general
mutants (the bar is 26) and 18 of 20 control mutants (the bar is 14). The ``ways`` and ``ports``
runs were added for the survivors of the ten-run bench (23 of 30). Four general mutants still
survive:

- a refresh-queue slot written in every cycle: no run makes several refreshes wait at once;
- the parity test inverted in the relocation engine's present-copy check: a page walked twice
  with a new physical page still returns the new one with no multi-hit, and the reason was not
  found;
- ``parity_inject_done`` in the root-read state: caught or not depending on the random start
  value of a relocation register;
- a miss-queue entry state after allocation: the held-miss test behaves as on the correct RTL.

Two control mutants survive: MBIST fail bits sampled while waiting for the grant, and the
refresh freshness flag stuck at 1.

Not checked
-----------

- BIST fail detection: no fault can be injected into a macro from the ports.
- Scan ports, which are held at 0; the scan shift simulation of the netlist covers the chains.
- Counter saturation, which needs 2^32 events.
- The ``dropped_refreshes`` counter beyond the cases where it must stay 0.
- The STATUS flush bit, which cannot be read while the flush holds the AXI readies low.
