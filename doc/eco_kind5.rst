Release 1.1: invalidation kind 5
================================

Release 1.1 adds one walker operation to the laid-out block of release 1.0.1:
kind 5 removes every valid entry that has the invalidation's VMID and is not
global, for any ASID. A guest's address-space switch can then drop its user
translations and keep its global kernel ones, where it had to send kind 3 and
walk the global pages again. Kinds 6 and 7 still act as 4, and release 1.0.x
treats 5 as 4. The change is made as an ECO on release 1.0.1's final
database; the frozen design's RTL, testbench and flow scripts stay as they
are, and ``make`` still builds release 1.0.1.

Function
--------

Kind 5 follows kinds 2 and 3 from acceptance to the ack: the same marking of
waiting misses, the same wait for an insertion in progress, and the same scan
of 512 slots that reads two indexes of all eight ways and then writes zero
where a kill bit was set. Every row of the table of requests that meet in the
interface note therefore holds for it unchanged.

Only the compare differs. The scan of kind 3 uses the VMID mode, in which a
way kills a valid entry of the VMID. Kind 5 uses the same mode and spares
global entries:

=================== ============================================================
unit                change
=================== ============================================================
``stlb_inval``      kind 5 starts the scan as 2 and 3 do, in the VMID mode, and
                    raises ``takeover_keep_global``
``stlb_lookup``     a takeover slot carries the flag in bit 0 of each pair's
                    size field
``stlb_way``        the VMID mode matches ``vmid_match && !(size_q[0] &&
                    entry_global)``
=================== ============================================================

A scan compares no page size, so the size field of a takeover slot was free,
and the flag travels through the existing operation register and the ways'
tag registers. The patch adds no register, so the scan chains and the clock
tree keep their sinks. An entry with a parity error is killed by the kind 5
scan as by the others.

The same patch raises the version field of the TAP IDCODE from 0x1 to 0x2
(0x2571_B001), so that a walker's driver or a test can tell release 1.1 from
1.0.x.

Layout
------

The patch is in ``eco/eco1/rtl.patch``, the bench's in
``eco/eco1/bench.patch``. ``make eco1`` applies both to a copy of the sources,
synthesises the copy with the frozen design's script, and compares the two
netlists by simulating both (``eco/cones.py``). Registers, ports and SRAM
outputs are the common inputs, paired by name and, where synthesis merged
equal registers under another name, by the values of their inputs. Most of
the 16,384 patterns are drawn at odds far from even, and register outputs
are inverted in half of them, so that a compare of a tag register with an
SRAM field comes out equal now and then. A register of the changed modules
whose inputs take other values has a changed cone, which is copied from the
patched netlist down to nets that the frozen netlist already has: the same
values, each value in at least 256 patterns, and the same register and port
leaves. Values alone are not enough, since a net that differs only when one
register address is written looks the same in every pattern drawn. On this
patch:

- 21 register inputs change: the hit and kill registers of the eight ways,
  the sweep's scan register, two size registers of the operation (synthesis
  keeps one register for the size bits that are equal), and two bits of the
  TAP's data register that load the IDCODE;
- the new cones hold 481 cells, about 59 in each way slice. The frozen
  netlist has no net for the VMID compare alone, since synthesis folded it
  into the mode select, so each way's cone builds the 8-bit compare again;
- 461 cells of the old cones compute values that the patched netlist lacks.
  Some of them still drive logic of the released netlist, so the edit
  removes fewer (367).

Outside the changed modules the two syntheses keep some bits of the
relocation engine's candidate store under other names or merge them
otherwise (37 frozen and 29 patched registers have no pair), and seven
unnamed copies of head pointers carry other numbers. No changed cone reads
the unpaired ones, and the layout keeps its own. For the same reason the
sign-off's ``equiv`` cannot pair the layout with the patched synthesis
register by register, so the ECO's golden netlist is the frozen synthesis
with the same edit (``eco/apply_cones_netlist.py``), and ``rtl`` compares
the layout with the patched RTL itself.

The edit (``eco/apply_cones.tcl``) runs on ``build/stlb/6_final.odb``. It
takes the fill out, adds the cells, connects the changed register inputs,
removes the cells left without a load, places each new cell at the mean of
the pins it connects to and legalizes with every other cell locked. It stops
if a logic cell without a load is left. The cones land next to the
registers they feed: in the channels for ways 0, 1, 4, 6 and 7, and in the
gaps behind the macros for ways 2 and 3 and part of way 5, where the
released placement put those slices' tag and result registers. The flow's
ECO sessions then repair slew, setup and hold at SS and FF, and its ECO
route lays the cleared and new nets. Those sessions see the new nets
without wires, so they run a second time on the routed result, where the
first build read -55 ps of setup at SS on the kill registers of ways 0 and
1. The second ECO route, the flow's marker round and its final stage, which
fills and writes the GDS, follow.

Sign-off
--------

``signoff/stlb-eco1.toml`` has the same limits, the patched sources, release
1.0.1's final database as the start of its ``[frozen]`` table, and goals on
the cells added, removed, resized and moved and the nets rerouted. ``equiv``
compares the ECO's netlist with the patched synthesis and ``rtl`` with the
patched RTL.
