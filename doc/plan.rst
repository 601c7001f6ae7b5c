Arlberg-STLB plan
=================

Arlberg-STLB (``stlb``) is the second-level TLB of one server core. It holds
2,048 translations in eight ways of 256 entries, and each way is one
``fakeram_256x128`` single-port SRAM whose 128-bit word is one entry. The
block is built flat in ASAP7 for 800 MHz at the SS corner (0.63 V, 100 C).
The specification plans about 50,000 placed instances. The block has about
twice that (89,380 cells in the synthesis of commit f9c92d8, 104,115 placed
instances with taps in the release build), and the section "Area
and outline" counts them by unit. Ports, registers, the entry format and the
outcome wherever requests meet are given in the note *Arlberg-STLB
interface*. This note gives the structure behind them and derives the main
sizes and margins.

Figures marked *estimate* rest on our cell count, on the kit's typical-only
SRAM view or on hand calculation. They are replaced by measured figures as
the flow produces them.

Placement of entries
--------------------

The ways form four fixed pairs, {0,1}, {2,3}, {4,5} and {6,7}. A two-bit
rotation folded from VA[47:30] decides which pair holds which page size, so
all pages that cover one address agree on the pair. Inside the pair each way
indexes with a different H3 hash of the page number, as in the skewed
organization of the talk "Scaling Hardware and Software for Thousand-Core
Systems" (section "Z Replacement"). An entry therefore has two legal
positions, one in each way of its pair. The hash keys (8 x 8 x 36 bits) are
held in the register block. A lookup reads all eight ways at once, one size
per pair, so a hit costs one array access.

Units and pipeline
------------------

=================== ============================== =================================================================
unit                module                         contents
=================== ============================== =================================================================
lookup pipeline     ``stlb_lookup``, ``stlb_hash`` request port, rotation and eight H3 indexes, slot booking
way slice (x8)      ``stlb_way``                   SRAM wrapper, BIST mux and compare, tag compare, parity
hit select          ``stlb_select``                one-hot select, smallest-size priority
response queue      ``stlb_response``              hit and miss responses, L1 response port
refresh queue       ``stlb_refresh``               refreshes, write-back of parity-failed entries
relocation engine   ``stlb_relocate``              candidate walk, victim choice, moves
miss queue          ``stlb_missq``                 16 pages, merge, 64-entry pending table, walker miss and fill
invalidation engine ``stlb_inval``                 invalidations and ack, flushes, key commits, BIST hand-over
register block      ``stlb_regs``                  AXI4-Lite slave, active and staged keys and way enables, counters
test                ``stlb_tap``, ``stlb_mbist``   1149.1 TAP, March C- controller
=================== ============================== =================================================================

Library cells and macros appear in the RTL only inside the wrappers
``stlb_sram``, ``stlb_clock_gate``, ``stlb_sync`` and ``stlb_reset_sync``.

The hit path has six register stages. A request is accepted at edge 0 and
the L1 samples the response at edge 6.

==== ========================================================== ====================
edge registered at the edge                                     place
==== ========================================================== ====================
0    request (acceptance)                                       west edge, L1 pins
1    rotation, hashes and slot grant done, index registered     band, west
2    index and request tag at the macros, SRAM captures address each macro
3    SRAM read, compare and parity done, per-way result         each way slice
4    results gathered, one-hot select done, response data       band, west of centre
5    arbitration with miss responses, output register           west edge, L1 pins
==== ========================================================== ====================

A request is accepted only while it can finish without waiting. The free
miss-queue entries must outnumber the accepted requests that have not yet
hit, merged or allocated (at most seven), and the response queue must have
room for all requests in flight. ``l1_req_ready`` and ``l1_rsp_valid`` come
straight from registers.

Array slots
-----------

Each SRAM access happens in an array slot, the cycle that ends at the edge
where the macros capture the address (edge 2 of a lookup). A lookup uses all
eight ways in the slot after its acceptance, and nothing else can take that
slot. Other users book their slot two edges ahead, and the booking registers
``l1_req_ready`` low for the acceptance edge that would have used it. An
accepted lookup therefore does not wait, and a hit always reaches the
response stage at edge 5.

============================= ==================== ============ ============================================================
user                          ways                 slots        booking rule
============================= ==================== ============ ============================================================
lookup                        8 read               1            owns the slot after acceptance
relocation read               2 read, one pair     CANDIDATES/2 at most one slot in two cycles
relocation write              2 write, one per way CANDIDATES/4 at most one slot in two cycles
refresh                       1 write              1            queue not empty and 32 lookups accepted since the last
                                                                refresh slot, so it waits while no lookups come
parity invalid-write          up to 8 write, one   1 per entry  at once, ahead of refreshes, and lookups held off
                              per way              in a way     while an entry waits
miss response                 none                 1            at most one in two cycles, under continuous hits
invalidate by VA              8 read, writes       2            later fills wait
invalidate by ASID, VMID      8 read, writes       up to 512    lookups held off
flush, commit, invalidate all 8 write              256          lookups held off
============================= ==================== ============ ============================================================

Replacement
-----------

A fill first answers the requests that wait for its page, and is then
inserted. The relocation engine follows the candidate walk of the talk
"Scaling Hardware and Software for Thousand-Core Systems" (section
"Z Replacement"):

- One slot reads both root positions of the new page. A copy that is
  already present is updated in place and the walk ends.
- Two chains grow from the roots, one level per slot. The occupant of a
  position in way ``w`` has its other position in way ``w`` XOR 1, at the
  hash of its page number, so each level reads one position in each way of
  the pair.
- A chain stops at an invalid or parity-failed entry, at a position already
  visited, or after CANDIDATES/2 levels.
- The victim is the candidate with the largest age. Invalid entries rank
  oldest, and ties go to the shallower level and then to the lower way.
- The entries from the victim back to the root move one step along the
  chain, written from the victim's end with at most one write per way in a
  slot. The new entry takes the root.

Writing from the victim's end keeps each moved entry in at least one of its
positions at each slot boundary. A lookup between two writes can see a copy
twice (counted as a multi-hit) but cannot miss it. A level takes about four
cycles, because the next index is the hash of the page number just read, so
a walk of eight levels takes about 32 cycles.

Disabled ways take no part. They are not read for a present copy, are not
candidates, and are not written. A fill whose pair has both ways disabled
answers its requests and is not inserted.

Ages follow the timestamps of the talk's section "A Simple Vantage
Controller". Each entry holds an 8-bit stamp, the age is (``now`` - stamp)
mod 256, and ``now`` advances once per ``EPOCH`` inserted fills (default
32). The stamp then spans 256 x 32 = 8,192 fills, four times the 2,048 fills
that turn the array over. An entry that goes 8,192 fills without a hit
aliases to a young age. A hit on an entry whose stamp is not ``now`` queues a
refresh, which rewrites the whole entry because the SRAM has no write mask.
The refresh queue holds 4. A refresh is dropped when the queue is full, and
when any other write has reached the array since its lookup read the entry,
so a stale copy cannot be written back.

CANDIDATES is planned at 16 and may be set from 8 to 24 (even) after trial
synthesis. The talk's section "Z Associativity" gives the chance that a
victim has an eviction priority below ``x`` as ``x`` to the power of the
number of candidates. The table puts this next to the slot cost.

We set CANDIDATES to 8 after the trial synthesis. The block came out well
above the planned 50,000 instances at every setting, and 8 brings it nearest
(72,016 cells against 78,533 at 16 in the same synthesis, see the run record
*CANDIDATES from the cell count*). The cost is a younger victim: 17% of
evictions fall in the youngest 80% of entries, against 2.8% at 16.

========== ====================== ====================== ========== ===========
CANDIDATES victim in youngest 60% victim in youngest 80% read slots write slots
========== ====================== ====================== ========== ===========
8          1.7%                   17%                    4          2
16         0.03%                  2.8%                   8          4
24         0.0005%                0.5%                   12         6
========== ====================== ====================== ========== ===========

Miss handling
-------------

The miss queue holds 16 distinct pages keyed on VA[47:12], ASID and VMID,
and each entry's number is its walker tag. The 64-entry pending table,
indexed by request ID, records the entry that each waiting request belongs
to. A fill echoes the key of its miss and is matched on tag and key, so a
fill left over from before a core reset cannot answer a reallocated entry.
An entry keeps its fill until the last write of its insertion, and a miss to
that page in that time merges and is answered from the held fill. The rules
for merging, larger pages, faults and unmatched fills are in the section
"Miss handling" of the interface note.

Miss responses use response slots that no hit uses. Under continuous hits a
waiting miss response books an array slot that reads nothing, at most one in
two cycles, which frees the matching response slot six edges later. This
keeps the fill's insertion, and any invalidation accepted behind it, from
waiting without bound.

Fills and invalidations take effect in the order they were accepted. An
invalidation waits for the insertion in progress, and later fills wait for
the invalidation. By-VA kinds probe the array like a lookup and write the
matching ways. By-ASID and by-VMID kinds scan the 256 indexes, reading eight
ways and writing the matches, and invalidate-all writes all indexes.

Before its ack, an invalidation marks the miss-queue entries whose walks are
in flight and may return a translation that it removes, by the rule in the
section "Order of fills and invalidations" of the interface note. A marked
entry discards its next fill and sends the same miss again. By-VA kinds
compare the 1 GB region rather than the page, because a fill can be a 2 MB
or 1 GB page that covers the invalidated address without matching its key.
The cost is one repeated walk for every marking invalidation accepted while
the walk is in flight, so a stream of invalidations that concern a walk
holds its request off for as long as it lasts.

Clocks, resets and modes
------------------------

===== =========== ================================================ ===================================
clock SDC name    source                                           period
===== =========== ================================================ ===================================
core  ``clk``     port ``clk``                                     1.25 ns (10 ns in scan shift)
AXI   ``clk_axi`` clock gate on ``clk``, enabled by ``clk_axi_en`` 2.5 ns, edges 1, 2 and 5 of ``clk``
TAP   ``tck``     port ``tap_tck``                                 40 ns, asynchronous
===== =========== ================================================ ===================================

The AXI clock is divided outside the block, which receives its phase as
``clk_axi_en``. Inside, the AXI domain is a gated branch of the core tree, so
the two domains are timed together and need no synchronizer. The TAP reaches
the core through two-flop synchronizers, and the BIST status word crosses
under a toggle handshake whose toggles are synchronized.

Each domain has a reset of its own: ``rst_n`` (asserted asynchronously,
released through ``stlb_reset_sync``), ``axi_aresetn`` and ``tap_trst_n``.
Scan flops have no reset pin, so registers reset synchronously while the root
clock gates are held open. Each ready and valid output is ANDed with the
asynchronously asserted reset of its domain, so a port closes at the moment
its reset is asserted.

After a core reset the block writes all 2,048 entries invalid in 256 slots
(320 ns), and the ports stay closed until that flush ends. A core reset also
holds the AXI ready outputs low, because the registers behind them are in
the core domain. An AXI access that it interrupts stays recorded in the AXI
domain and is answered with SLVERR after the flush, so the AXI master is not
left waiting. The section "Resets alone" of the interface note gives what
each reset does at the ports.

New keys and way enables are staged and take effect through
one commit, which waits for the pipeline to empty, holds lookups and fills
off, and runs the invalidate-all scan before the switch. An entry therefore
cannot sit at a position that the active keys do not give it. Lookups that
wait for walks stay in the miss queue, and their fills are inserted after
the switch with the new keys.

======= ======= ============================================
mode    ``clk`` case analysis
======= ======= ============================================
func    1.25 ns ``scan_mode`` = 0, ``scan_en`` = 0, BIST off
shift   10 ns   ``scan_mode`` = 1, ``scan_en`` timed from its port
capture 1.25 ns ``scan_mode`` = 1, ``scan_en`` = 0
mbist   1.25 ns ``scan_mode`` = 0, BIST on
======= ======= ============================================

Test
----

All flip-flops of the core and AXI domains are scan flops in 16 chains,
stitched after global placement in placement order within each clock branch.
The stitching step places a lockup latch (``DLLx1``) wherever a chain passes
between the core and AXI domains or between branches of different root
gates. The TAP and the reset synchronizers are left out of the chains,
because the TAP must keep working during test and the synchronizers hold
asynchronous-reset flops. In test mode ``rst_n`` drives the core reset
directly.

The synthesis of commit f9c92d8 has 12,006 flops on the chains (86 more stay
off them), so a chain holds 750 or 751 flops. Lengths that differ by at most
one flop are within 0.13% of each other, inside the specification's 1%. One
load at 100 MHz takes 751 x 10 ns = 7.5 us.

The TAP has a 4-bit instruction register with BYPASS, IDCODE, MBIST_CTRL and
MBIST_STATUS. TDO changes on the falling edge of TCK. The block has no chip
pins, so EXTEST and SAMPLE/PRELOAD are not provided.

A BIST run first closes the L1 and walker ports and waits until nothing is
in flight. March C- has 10 operations per word, so four backgrounds on 256
words take 10 x 256 x 4 = 10,240 cycles (12.8 us at 800 MHz), on all eight
macros at once. Each way slice compares the read data of its macro and keeps
a sticky fail bit. The background, the expect inversion and the compare flag
of each read are registered in every way slice beside its compare
(``bist_background_q``, ``bist_expect_invert_q``, ``bist_compare_q``), and
synthesis keeps these registers one per way. Flat synthesis had merged them
into one set in way 7, whose compare paths then crossed the macro row to
every way and missed setup by 7.1 ps at SS in the fourth whole sign-off run.
The BIST mode flop (``active_q``), which selects each way's macro pins and
write data, has one copy for each way, also kept by synthesis, so each is
placed by its own way's macro. As a single flop it drove 256 write-data
selects of all eight ways, and the second release 1.2 build's routed
database missed setup at SS by 134 ps on those paths.
When the run ends or is aborted, the 256-slot flush runs before the ports
reopen. An aborted run can leave the complement of a background in the
array, and 0xF0F0... reads as a valid 1 GB global entry with correct parity.
A TAP reset aborts a running BIST in the same way. The chain order, the TAP
codes and the BIST sequence with its cycle counts are in *Arlberg-STLB test
note*.

Area and outline
----------------

Flat synthesis keeps the names of registers but not of logic cells. We
counted the synthesized netlist of commit f9c92d8 by unit as follows. Flops
are counted by the name prefix of their unit. Each logic cell is counted
with the unit whose registers it reaches through the fewest levels of logic,
and with the unit that has more of them on a tie. The rest are the root
clock gates with their enable logic, the reset synchronizers, the output
port drivers, the ties and seven flops that synthesis left unnamed. Areas
count the flops as the scan flops (``SDFHx1``) that replace them at the
floorplan, so they add up to the floorplan stage's 11,592 um2.

=================== ================== ====== ====== ===========
unit                name prefix        cells  flops  area (um2)
=================== ================== ====== ====== ===========
register block      ``u_regs``         26,197 4,999  3,663
relocation engine   ``u_relocate``     16,631 1,172  1,876
miss queue          ``u_missq``        14,818 1,747  1,873
lookup pipeline     ``u_lookup``       15,060 1,029  1,804
way slices (8)      ``g_way[N].u_way`` 10,246 1,744  1,447
response queue      ``u_response``     2,922  570    408
refresh queue       ``u_refresh``      2,115  587    347
invalidation engine ``u_inval``        480    102    67
TAP                 ``u_tap``          263    80     43
BIST controller     ``u_mbist``        242    51     35
rest                                   406    11     30
total                                  89,380 12,092 11,592
=================== ================== ====== ====== ===========

The lookup pipeline includes the hashes and the hit select, which are its
submodules. The register block holds active and staged keys (2 x 2,304 bits)
and eight 32-bit counters. A way slice has 218 flops, where the estimate had
about 66, because it registers its 128-bit read word and the tag of the
access beside the macro. The relocation engine has less than half of the
estimated 2,650 flops, because CANDIDATES went from 16 to 8. Of the 12,092
flops, 86 stay off the scan chains (the TAP and the synchronizers).

The synthesis before it gave 88,690 cells and 12,025 flops. The new one has
28 more flops in the way slices, the BIST tag registers that are now kept
one per way, and 39 more in the relocation engine, which came with the same
change to the synthesis script and which we did not trace further.

The outline is the specification's, locked at RTL freeze: a 3:2 rectangle
with cells, taps and macros at 52% of the core, sized from the routed area of
the frozen design in the fourth whole sign-off run. The core is then put on
the site and row grid, and the die adds four rows of margin on every side.

================================ ============================ ==================
quantity                         arithmetic                   value
================================ ============================ ==================
routed area of the frozen design 12,201 + 237 (taps) + 11,236 23,674 um2
core area at 52%                 23,674 / 0.52                45,527 um2
core height at 3:2               sqrt(45,527 / 1.5)           174.2 um
core width                       1.5 x 174.2                  261.3 um
core width on the site grid      1,210 sites x 0.216          261.36 um
core height on the row grid      322 row pairs x 0.54         173.88 um
core area                        261.36 x 173.88              45,445 um2
die                              core + 2 x 1.08              263.52 x 176.04 um
================================ ============================ ==================

The die (46,390 um2, aspect 1.497) lies inside the specification's limits of
46,000 to 46,600 um2 and 1.485 to 1.515. The frozen design's routed area
fills 52.1% of this core. Placement, tree and repair grew the cell area 1.06
times over the scan netlist's in that run (12,201 against 11,508 um2), where
we had planned 1.15. The new netlist has 11,592 um2 after scan replacement,
so at the same growth it routes to about 12,290 um2, and with 234 um2 of
taps the utilization comes to 52.3%.

The macros take 8 x 16.72 x 84 = 11,236 um2. They stand in one row, and the
width across the row is shared out as follows (floorplan stage of the build
of commit f9c92d8).

================== ========================================= =========
quantity           arithmetic                                value
================== ========================================= =========
macro row          8 x 16.72                                 133.76 um
side strips        2 x 8                                     16.0 um
four channels      (261.36 - 133.76 - 16.0) / 4, at most 20  20.0 um
three pair gaps    (261.36 - 133.76 - 16.0 - 4 x 20) / 3     10.53 um
band below the row 332 rows x 0.27                           89.64 um
================== ========================================= =========

The channels are held at 20 um, and the width beyond goes into the gaps
between pairs.

Floorplan
---------

- The macros sit in one row against the north edge, in four pairs from west
  to east. Way 2p is mirrored (FN) so that its pins face east, and way 2p+1
  faces west. Both macros of a pair then have their pins in the channel
  between them, where the two way slices are placed. Neighbouring pairs
  stand back to back.
- The row stops 8 um short of the west and east edges, so pins and
  repeaters can use the full sides.
- The band below the row holds the rest in data-flow order: the L1 registers
  and hashes at the west, hit select and response queue west of centre, the
  clock root and root gates at the centre of the south edge, the register
  block, TAP and BIST beside their pins, the relocation engine in the centre
  below the pairs, and the miss queue and walker registers at the east.
- Signals route on M1 to M7. The macros block only M1 to M4, so M5 to M7
  pass over them.

Each pair has 534 signal pins (267 per macro) on its two channel edges.
About 620 signals leave each pair southwards: two 128-bit read words, two
128-bit write words, the request tag, indexes and controls. A 20 um channel
alone has about 416 M5 and 312 M7 tracks, which these signals would fill to
85%. Routed over the macros as well, the pair's 53 um give about 1,950
vertical tracks, of which about a third are used. We keep cell density in
the channels below that of the band. Should the channels still overflow, the
first step is one relocation write per slot, which halves the write words
and lowers the throughput bound below to 0.86.

===== ============================================================= ==== ====== ======
edge  ports                                                         pins length pitch
===== ============================================================= ==== ====== ======
west  ``l1_req_``, ``l1_rsp_``                                      133  176 um 1.3 um
east  ``ptw_miss_``, ``ptw_fill_``, ``ptw_inv_``, ``ptw_ack_``      257  176 um 0.7 um
south ``axi_``, ``tap_``, ``scan_``, clocks, resets, ``clk_axi_en`` 149  264 um 1.8 um
===== ============================================================= ==== ====== ======

The AXI interface takes 107 pins with ``axi_aresetn``, 12-bit addresses and
no protection signals.

Clocking
--------

The clock root is placed at the centre of the south edge, next to the
``clk`` pin. The root gates sit close to it.

- One gate serves the array side (lookup pipeline, way slices and macros,
  refresh and response queues, invalidation engine).
- The relocation engine, the miss queue and the BIST have one each.
- The register block has two. The gate of the keys and way enables opens
  only for a write or a commit, and the counters' gate opens for a counted
  event, so the 4,608 key flops are not clocked by lookups.
- The AXI clock gate is driven by ``clk_axi_en`` and does not close at idle.

The other gates close when their unit has nothing pending. The test enable
of each gate is ``scan_en``.

The port registers (request input, ``l1_req_ready``, response output and the
walker and AXI handshake registers) sit on ungated branches. Each gate is
opened from a registered port valid, so the first transfer after an idle
period is not lost.

The SRAM clock pins of a pair are in its channel, so one branch up each
channel clocks both macros and both way slices. We plan for about 300 ps of
insertion delay (*estimate*) and assume that half of it is not common
to a launching and a capturing register. The fakeram view asks for
50 ps of hold at its inputs at all corners. The index and write words reach
the macros over 100 to 270 um of wire, which covers most of it, and delay
cells are added only where a launching register sits in the channel.

Hit-path budgets
----------------

Each stage has 1,250 ps, less 40 ps of setup uncertainty and about 15 ps of
clock derate (5% early and late on the 150 ps that the two ends do not
share), which leaves a window of 1,195 ps. Cells and nets are derated by 5%.
The SRAM has only a typical view, so its read (218 ps in the view) and its
address setup (50 ps) are derated by 10%, to 240 ps and 55 ps. Flops are
counted at 70 ps clock-to-output and 30 ps setup (``SDFHx1``, LVT, SS), and
wire at about 45 ps per 50 um of buffered M5.

===== ======================================================== ====== =========== ============== ======
edges path (*estimate*)                                        launch logic, wire derated, setup margin
===== ======================================================== ====== =========== ============== ======
0-1   rotation, size select, fan-out, H3 trees, slot grant     70     620         755            440
1-2   index over about 270 um, way-slice mux, SRAM setup       70     340         485            710
2-3   SRAM read, tag compare and 64-bit parity in parallel     240    270         554            641
3-4   results over about 200 um, one-hot select, size priority 70     400         524            671
4-5   queue bypass, arbitration, output register at the pins   70     180         293            902
===== ======================================================== ====== =========== ============== ======

All figures are in picoseconds. The first stage has the most logic, and the
second and fourth carry the long wires.

Vt plan
-------

We had expected LVT to serve most paths. As built, RVT is the main flavour.
Synthesis maps the logic with the LVT, RVT and SLVT libraries of the SS
corner together, for a delay of 1,250 ps, and ABC chose RVT for three
quarters of the cells. The flow lists LVT first, so the cells that it
chooses itself are LVT: the flops and their scan twins, the ties, and the
buffers of placement repair, the clock tree and hold repair. The stage
budgets above count the flops at LVT, and those buffers drive the long wires
between the macros and the band. The placement stage removes ABC's buffers,
most of them SLVT, and buffers again, so SLVT falls from 10% of the
synthesized cells to 4.1% of the final ones in the release build.

================================ ============ ============ ============ ======
netlist                          LVT          RVT          SLVT         cells
================================ ============ ============ ============ ======
synthesized, commit f9c92d8      13,374 (15%) 66,808 (75%) 9,198 (10%)  89,380
final, fourth whole sign-off run 20,170 (22%) 68,556 (75%) 3,193 (3.5%) 91,919
final, release build             21,061 (22%) 71,099 (74%) 3,909 (4.1%) 96,069
================================ ============ ============ ============ ======

The final count is ``make check-slvt`` on the final database, without taps.
SLVT stays far below the specification's 35% of instances.

Array slots and throughput
--------------------------

With CANDIDATES = 16 a fill costs at most 8 read slots, one per level. A
victim at the deepest level needs 8 writes (the new entry at the root and
seven moves), which alternate between the two ways and pair up into 4 write
slots. We count one more slot for the miss response that the fill may book,
which gives 13 slots per fill. Refreshes book at most one slot after each 32
lookups.

========== ======= =============== ============= ====== =================
CANDIDATES lookups fill slots      refresh slots cycles lookups per cycle
========== ======= =============== ============= ====== =================
8          128     4 + 2 + 1 = 7   4             139    0.92
16         128     8 + 4 + 1 = 13  4             145    0.88
24         128     12 + 6 + 1 = 19 4             151    0.85
========== ======= =============== ============= ====== =================

All three stay above the specification's 0.8 lookups per cycle with one fill
per 128 lookups. The bound holds while the fill slots per 128 lookups stay
under 128 / 0.8 - 128 - 4 = 28. The workload run of the testbench measures
the rate.

Port budgets
------------

The specification gives the time spent outside the block, counted from the
mean clock arrival at the port registers. The rest of the period, less the
40 ps setup uncertainty, is left for the path inside. The minimum external
delay is zero at all ports, so port hold is met inside the block.

================== ======================= ======= ============================= ==========
interface          clock                   outside inside                        registers
================== ======================= ======= ============================= ==========
L1, in and out     ``clk``, 1,250          500     1,250 - 500 - 40 = 710        west edge
walker, in and out ``clk``, 1,250          625     1,250 - 625 - 40 = 585        east edge
AXI                ``clk_axi``, 2,500      1,375   2,500 - 1,375 - 40 = 1,085    south edge
TMS, TDI           ``tck`` rising, 40,000  20,000  40,000 - 20,000 - 40 = 19,960 south edge
TDO                ``tck`` falling, 40,000 20,000  40,000 - 20,000 - 40 = 19,960 south edge
================== ======================= ======= ============================= ==========

All figures are in picoseconds. The port registers sit next to their pins
and need a few tens of picoseconds, and the rest covers their skew against
the mean arrival. TDO is launched on a falling edge and sampled at the next
one. The AXI ports are timed against ``clk_axi``, the phase they see at the
boundary.

IR drop
-------

Static drop scales with current, so the specification's 3% at 1.25 times the
workload power is 3% / 1.25 = 2.4% at the workload power. At the typical
supply of 0.7 V that is 16.8 mV per rail. The block is flat, with the bumps
directly over it, so the whole 2.4% belongs to this level.

========================= ======================= ============
quantity (*estimate*)     arithmetic              value
========================= ======================= ============
macros                    8 x 3 mW                24 mW
standard cells, full load TT Liberty              13.5 mW
workload power            24 + 13.5               37.5 mW
current per rail          37.5 mW / 0.7 V         54 mA
bump sites                5 columns x 4 rows      20
bumps per rail            half the sites          10
current per bump          54 mA / 10              about 5.4 mA
allowed drop              0.024 x 0.7 V           16.8 mV
========================= ======================= ============

The macros draw about two thirds of the current from about a third of the
area, so the M8 and M9 straps are densest over the row, and M5 straps cross
the M4 supply rails of each macro. The grid uses M1 and M2 rails, straps on
M5 to M7 at low density to leave the channels their tracks, and M8 and M9
under a bump array of 50 um pitch with VDD and VSS alternating.

Idle power
----------

Standard-cell power with no request pending must stay under 15% of the
full-load figure, both taken from testbench activity at TT. With full load at
about 13.5 mW that is about 2.0 mW.

====================================== =============================== =======
contributor (*estimate*)               arithmetic                      power
====================================== =============================== =======
ungated port registers                 about 400 flops at about 1 uW   0.4 mW
AXI domain at 400 MHz                  about 100 flops at about 0.5 uW 0.05 mW
clock root and trunk to the root gates hand estimate                   0.3 mW
leakage                                100,000 instances at about 1 nW 0.1 mW
total                                  6.3% of full load               0.85 mW
====================================== =============================== =======

The register block is the largest risk, because its 5,000 flops would take
about 5 mW at idle if left ungated.

Verification
------------

The testbench and reference model are written from the interface note, and
the workload run gives the throughput, the hit latency and the activity for
power. Two small Murphi models (``make model``, outside CI) check the
protocol and the pipeline. The message model covers L1, block and walker at
two pages, two IDs and two miss-queue entries, with page-table changes,
invalidations and a core reset. The pipeline model steps the array cycle by
cycle on two ways of two indexes, with three walk levels, lookups, fills,
refreshes and invalidations.
