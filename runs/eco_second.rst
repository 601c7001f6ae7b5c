Second ECO stage
================

The ECO stage now repairs in two sessions of one corner each and routes only the nets that
they changed. It ran on the routed database of run ``route_second``, the same one that the
first sign-off run read through the final stage.

Why the first ECO failed
------------------------

Two faults stopped run ``eco_first``, and both were found in this session.

- The database kept the global router's guides on every net. The detailed router lays every
  net that has guides and does not reuse the wires it finds, so it routed all 92,655 nets
  again. A test on the routed database, with the wires of 20 nets removed and the guides of
  all other nets cleared, read 180 guides, kept the other wires (829,930 um, as routed) and
  ended its first pass with 123 markers.
- The stage extracted parasitics before its edits and then wrote the database. Extraction
  drops the router's patches, so the written database broke the rules everywhere. The router's
  checker on a 40 x 30 um window found 58,958 markers in the ECO database and 32 in the routed
  one, among them::

      violation type: Short
          srcs: net:_011966_ net:VDD
          bbox = (100.5480, 70.4610) - (100.5660, 70.4790) on Layer M2
      violation type: Min Area
          srcs: net:_054777_

  A second attempt of this session with only the first fault fixed reached 1,240,967 markers
  at 30% of its first pass, nearly the 1,237,387 of run ``eco_first``, and was stopped.

Stage
-----

=========================== ======================================================================
step (``make eco``)         what it does
=========================== ======================================================================
``6_eco_start.spef``        renames nets apart from instances, extracts the routed database, writes no database
``6_eco_slow.odb``          SS alone: slew repair with ``scan_mode`` free, setup and hold repair
``6_eco_fast.odb``          FF alone: removes the hold buffers on the AXI reset paths, hold repair
``6_eco.odb``               global route of the nets without wires, guides cleared on all others, detailed route
=========================== ======================================================================

Timing is read one corner at a time because with both corners in one session ``clk_axi``'s
latency mixes them. At FF alone, ``axi_arready`` had 59.9 ps of hold slack, where the session
with both corners read -18.8 ps and inserted buffers.

Figures
-------

::

    6_eco_slow_start: wns -0.017 ns, tns -0.042 ns, hold -0.009 ns, ... instances 99427
    [INFO RSZ-0038] Inserted 34 buffers in 39 nets.
    [INFO RSZ-0051] Resized 45 instances: 2 up, 0 up match, 0 down, 43 VT
    [INFO RSZ-0032] Inserted 4 hold buffers.
    6_eco_slow: wns 0.007 ns, tns 0.000 ns, hold 0.013 ns, ... instances 99465
    6_eco_fast_start: wns 0.227 ns, tns 0.000 ns, hold -0.007 ns, ... instances 99465
    eco: 9 hold buffers on the AXI reset paths: hold14630 hold14631 hold14703 ...
    [INFO RSZ-0032] Inserted 267 hold buffers.
    6_eco_fast: wns 0.228 ns, tns 0.000 ns, hold 0.010 ns, ... instances 99723

The route session read 5,459 guides for the 628 nets without wires (the global router routed
624 of them), against 1,025,739 in run ``eco_first``. The first pass took 28 minutes with
10 threads at a peak of 35 GB::

    [INFO DRT-0199]   Number of violations = 1383.
    Viol/Layer          M1     M2     V2     M3     V3     M4 ...
    Metal Spacing       63     69      0     49      0     11
    Short                0    221      6    123      0    142
    eolKeepOut           0    126      0    100      0     81

=================== ================ ==========
pass                markers after    minutes
=================== ================ ==========
first               1,383            28.0
1st optimization    159              about 27
2nd                 136              about 2
3rd to 17th         124              1 to 4 each
18th to 20th        420              5 to 7 each
=================== ================ ==========

The run was stopped in its 22nd pass, so no ECO database was written, and the sign-off figures
in the README still come from the routed database. The 124 markers of the 5th to the 15th
pass were:

- 112 metal spacing markers, 63 on M1 and 49 on M2, 89 of them at clock nets (which carry a
  non-default spacing rule) and 77 against VDD or VSS. The 20-net test on the routed database
  had exactly these 63 and 49 after its first pass, so they come with the routed database
  when a new router session reads it. Sign-off's own router check passed that database.
- 12 shorts on M2, each between a net of a new buffer (10 hold buffers, 2 slew buffers) and a
  net whose wires were kept::

      violation type: Short
          srcs: net:_042918_ net:net17144
          bbox = (155.8030, 80.5680) - (155.8310, 80.5860) on Layer M2

  The router cannot move a kept wire, because its net has no guides, so the new pin under
  it stays shorted.

A test with the router's single steps on the same database (12 threads) found no shorter
way: an incremental first step took 20.6 minutes and left the same 1,383 markers, and a step
that rips up only around markers then took 20.8 minutes, since markers lay all over the die,
and left 137, then 129 a minute later.

The stage now stops after ten passes. Not done: a second round in the route session that
clears the wires of the kept nets in such shorts and routes them again, the ECO database,
and the final stage and sign-off on it.
