Bench: the age check of the replace run
=======================================

The ``replace`` run passes with its configured seed, but with ``+verilator+seed+10`` it
stopped at its first step, the age check on the reference model alone::

    ERROR cycle 271 (338.750 ns): aging model evicted a page filled only 255 fills before
    BENCH FAIL replace

Cause
-----

The check drives a model of its own with 6,000 fills of random 4 KB pages and never touches
the RTL, so the RTL and the release play no part in this failure. It failed any victim that had
been filled fewer than 256 fills before. No such bound follows from the replacement rule of the
interface note, which evicts the oldest of at most eight candidates, however young that is. The
bound appears to come from the plan before DR-5, where the 8-bit stamp wrapped every 256 fills.

At fill 893 of seed 10, with ``now`` = 27, both chains ran their full four levels in pair 0 and
found no invalid entry. The model traced these candidates:

===== === ===== ===== === ===============
chain way level stamp age page
===== === ===== ===== === ===============
0     0   0     19    8   cold, fill 638
1     1   0     27    0   hot
1     0   1     27    0   hot
0     1   1     22    5   cold
0     0   2     25    2   cold
1     1   2     24    3   cold
0     1   3     19    8   cold
1     0   3     24    3   cold
===== === ===== ===== === ===============

Two candidates have the largest age, 8, and the tie goes to the shallower level. The model
therefore evicted the page at level 0 of way 0, filled 255 fills before (stamp 19 against 27,
with 32 fills per step), which is what the rule asks for. In 500 seeds of the same sequence in a
model-only harness, 34 seeds evicted such a page at least once, between fill 332 and fill 5,906,
and every one was the oldest candidate.

Fix
---

The model now lists the candidates of its last insertion in ranking order, with their level and
way. The check predicts every stamp from the fill count (``EPOCH`` of 32, refreshes of the hot
pages included) and fails when:

- ``now`` differs from the fill count divided by ``EPOCH``;
- a candidate's stamp differs from the step at which its page was last written;
- the victim is not the oldest candidate by those ages, with invalid entries oldest and ties to
  the shallower level and then the lower way.

The random sequence is unchanged, so seed 10 still reaches the same eviction. The check of the
model no longer asserts that the hot pages survive, because the rule does not promise that
either. The run fails if 6,000 fills evict nothing.

Results
-------

We built the bench with Verilator 5.046 from the same sources and flags as the ``bench`` check
and ran it directly, outside ``signoff``. The harness runs the same check task on the model
alone, with 500 seeds of ``$urandom``.

================================================ ====================== ==============
check                                            replace, seeds 1 to 20 harness
================================================ ====================== ==============
old check                                        seed 10 fails          34 of 500 fail
new check                                        20 pass                500 pass
new check, model ties to the deeper level        not run                20 of 20 fail
new check, model steps ``now`` every 33 fills    not run                20 of 20 fail
new check, model ranks invalid entries youngest  not run                20 of 20 fail
new check, RTL ties to the deeper level          20 of 20 fail          not run
================================================ ====================== ==============

The other eleven runs pass with the new model at their configured seed.

The age check sees the model only, so it cannot catch a fault in the RTL's victim choice. With
the RTL's rank comparisons in ``stlb_relocate`` changed to let ties go to the deeper level, the
check itself passed, and the run failed later at the dense fill of one pair (cycles 26,323 to
26,552), where the exact comparison with the model reports a page that must miss but hits, or a
walk for a page that must hit::

    ERROR cycle 26513 (33140.625 ns): walk for page b58c14dad of request 28 that must hit

The model and RTL mutants were applied to copies outside the repository. The gate-level runs
were not repeated, and the stamp wrap at 256 steps is not reached in 6,000 fills.
