First ECO stage, stopped
========================

The ECO stage (``make eco``) reads the routed database of run ``route_second``, extracts it,
repairs what the extracted timing misses, and routes the changed nets again. It ran twice on
that database with 8 threads. Neither run finished, so the final stage of this session ran on
the routed database itself, copied in place of the ECO's output, and the sign-off figures in
the README are those of the routed database without ECO edits.

Timing on entry
---------------

::

    129 nets renamed apart from instances
    6_eco_start: wns -0.017 ns, tns -0.042 ns, hold -0.019 ns, overflow 0, ...

The 129 nets are the outputs of the port clock buffers, the lockup latches and the SRAM clock
buffers, which the clock and scan stages named after their cells. SPEF then names such a
net's nodes like the cell's pins, and 129 nets went without parasitics in the routing stage's
own timing and in sign-off's (check ``parasitics``). The ECO and final stages now rename these
nets first.

First run
---------

The repair added 279 hold buffers and then called ``pad_port_hold``, which stopped on
``get_property NULL``: it looked up an output port's net through the STA network, which has
none for a top-level port. The procedure was rewritten on the database, and then taken out
(below).

Sign-off's timing of the routed database meanwhile showed two more things:

- 221 pins over the 320 ps slew limit at SS, up to 1.876 ns, all loads of one inverter of the
  reset bypass (``_087701_``, 73 loads, 139 fF). The flow times ``scan_mode`` at 0, so that net
  is constant there and ``repair_design`` passed it over. The ECO now frees ``scan_mode`` for
  ``repair_design`` alone.
- The paths from ``axi_aresetn`` to the AXI readies and valids miss setup by 18 ps in shift
  mode at SS (their ``set_max_delay``), and the flow's timing saw their hold about 19 ps short
  at FF. Buffers ahead of the
  port buffers would trade one for the other, so ``pad_port_hold`` was removed. The fix
  belongs in the RTL, where the readies can be registered with the AXI reset.

Second run
----------

The repair gave::

    [INFO RSZ-0034] Found 39 slew violations.
    [INFO RSZ-0038] Inserted 34 buffers in 39 nets.
    [INFO RSZ-0032] Inserted 279 hold buffers.
    eco: wires of 305 nets cleared

and the detailed route then assigned tracks to every net again, not only to the 305::

    [INFO DRT-0184] Done with 467742 vertical wires in 10 frboxes and 347958 horizontal wires in 7 frboxes.
        Completing 30% with 1237387 violations.
        elapsed time = 00:11:18, memory = 40419.87 (MB).

The router laid new wires over the kept ones of the untouched nets, and memory was near the
machine's 48 GB, so the run was stopped. Not run: the repaired database, its extraction and
its timing. Open for the next session: an ECO route that keeps the untouched nets' wires
(for example by routing the changed nets in a session of their own and merging, or by
removing every wire and keeping the guides), and whether the slew repair with ``scan_mode``
free reaches the 73-load net, which the resizer's own count (39 nets) leaves in doubt.
