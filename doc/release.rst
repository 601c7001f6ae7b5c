Arlberg-STLB release 1.0
========================

Release 1.0 of ``stlb`` is the skewed-associative second-level TLB as frozen at RTL commit
8d44a59, implemented flat in ASAP7 on the specification's locked outline (263.52 x 176.04 um)
and signed off by the sixth whole build. The flow scripts and constraints of that build are
those of commit 01e9a07, and the commit that adds this note is release 1.0.

Contents
--------

- RTL (``rtl/``, listed in ``design.json``), the self-checking testbench and reference model
  (``tb/``, ``model/``), and the two protocol models (``model/murphi/``).
- The flow (``flow/``), which builds every result from the committed files with
  ``make -j 3 signoff``, and the sign-off configuration with the specification's locked limits
  (``signoff/``).
- The hand-off views, made by ``make views`` from the final database into ``build/views``:
  GDS, LEF abstract, Liberty models at SS, TT and FF, the final netlist, SPEF, the constraints
  of the four modes, and the scan chain order. They are built, never committed.
- The notes for chip integration and test: *Arlberg-STLB integration notes* and
  *Arlberg-STLB test note*, with *Arlberg-STLB interface* for the ports and registers.

What was run
------------

All figures in the README come from the sixth whole build (``runs/build_sixth.rst``), made from
an empty build folder by ``make -j 3 signoff FLOW_THREADS=14 THREADS=11`` with the stage
inputs of commit 01e9a07.

- ``signoff run signoff/stlb.toml -j 11 --record`` on the final database: **SIGNOFF PASS**,
  28 checks passed, ``signoff/pending`` empty, with both outline goals met (die 46,390 um2,
  aspect 1.4969). Its figures are in ``runs/signoff.csv``.
- ``signoff run signoff/stlb.toml --release`` (``make release``) on the same database:
  **SIGNOFF PASS**, 29 checks passed (the 28 above and ``record``, whose 23 items find the
  run's main figures within 2% of ``runs/signoff.csv``), nothing open. It took 63 minutes with four
  cores beside other work.
- The project's own checks on the same database, each also run on its bad input, which it
  rejects: scan shift simulation (16 of 16 chains), chain balance and lockup latches (0.13%,
  7 latches), SLVT share (4.1%), four-state outputs after reset (0 unknown), idle power (11.0%
  with 100% of pins annotated), floorplan, and the read-back of every view (50 of 50).
- ``make compare-views``: each Liberty model's port timing against the block's own, in
  ``runs/views_release.rst``.
- The CI script (``.ci/run``, with an empty home folder) on a clean clone of commit 7cd8818,
  which differs from this one only in documents: 7 of 7 parts passed.

The whole ``make -j 3 signoff`` takes about 2.4 hours on a 15-core machine with 48 GB, with the
router's peak at 36.2 GB.

Open
----

Nothing is open in ``signoff/pending``. These are known and listed in the README:

- Setup at SS is met by +0.6 ps on the relocation paths and hold at FF by +3.3 ps.
- The Liberty models are optimistic on early clock-to-output by up to 291 ps at SS, so hold at
  the block's outputs must be checked at the chip against the netlist and SPEF.
- The block has about 104,000 placed instances, twice the specification's plan.
- The SRAM has only a typical timing view, so paths through it are estimates at SS and FF.
