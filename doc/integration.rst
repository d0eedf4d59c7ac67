Integration notes
=================

Yungas-DDS is delivered as one hard macro, ``dds_top``, which contains the
16 tiles as hardened instances. The chip sees only the top. These notes give
what the integrator needs beyond the port list of the interface document.

Views
-----

``make handoff`` builds every view from a clean checkout into
``build/handoff/``. Nothing there is committed.

=================================== =========================================
file                                content
=================================== =========================================
``dds_top.gds``                     layout, tiles and kit cells as instances
``dds_top.lef``                     abstract: outline, pins, obstructions
``dds_top_ss.lib`` and ``_tt``,     timing views, one corner each
``_ff``
``dds_top.v``                       final netlist of the top
``dds_top_ss.spef`` and ``_tt``,    extracted parasitics of the top
``_ff``
``dds_top.func.sdc``,               constraints of the two modes
``dds_top.shift.sdc``
``dds_tile.*``                      the same views of the tile
=================================== =========================================

Outline and pins
----------------

- The die is 727.488 x 110.7 um. The tiles stand in one row across the
  middle, with the control strip above it.
- Command, trigger, sync, register, clock and reset pins are on the north
  edge, ``clk`` at its centre. The 1,024 sample pins are on the south edge
  in the serializer's order, ``sample[0]`` furthest west, each under its
  tile. ``scan_in`` is on the north edge and ``scan_out`` on the south.
- Signal pins are on M5. The macro uses M1 to M7 for signals. M8 and M9
  carry power only, and the supply pins are on M9.

Clocks and resets
-----------------

- ``clk`` is 1.0 GHz and ``reg_clk`` 200 MHz, asynchronous to each other.
  Both must run during either reset.
- Port budgets count from the mean clock arrival at the port registers,
  which the timing views include.
- ``rst_n`` must stay low for at least 40 ``clk`` cycles and 8 ``reg_clk``
  cycles, and ``reg_rst_n`` for at least 8 ``reg_clk`` cycles. Both are
  synchronized inside and may change at any time.
- ``cmd_ready`` rises some 20 cycles after ``rst_n`` rises. The sequencer
  must wait for it.

Power
-----

- The grid is fed from bumps on M9, as the specification's Power section
  states. The static drop is within 2.5% at the top and 0.5% in each tile at
  the workload's power.
- There is one supply, VDD, and one ground, VSS.

Test
----

- Scan is full, with 73 chains: four for each tile, eight for the top's
  ``clk`` registers and one for its ``reg_clk`` registers. In shift mode
  ``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns.
- ``scan_en`` and ``test_mode`` must be 0 in functional operation.
