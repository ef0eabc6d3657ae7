Mollendo-STQ integration notes
==============================

You integrate ``stq_top`` as one hard block per 400G port. Its west edge faces the host
interface, the flag slave and the register ring master, and its east edge faces the
transmit engine. The ports, encodings and registers are given in the interface
document, and this note covers what the chip must provide around them.

Clocks
------

``core_clk`` runs at 900 MHz (1.111 ns) and ``ring_clk`` at 250 MHz (4.000 ns). The two
clocks are asynchronous to each other, and the block makes no assumption about their
phase. Every port except ``ring_in`` and ``ring_out`` is timed to ``core_clk``, and those
two to ``ring_clk``. In scan shift both clock ports run at 10.0 ns.

Both clocks must run while their reset pin is low, because the reset synchronizers
and every flop behind them are synchronous.

The block's Liberty views count the clock insertion from its clock pins, so the chip's
tree must balance the pins against that figure. The port registers lie within 42 ps
of the mean register arrival at SS, which the port budgets count from.

.. list-table:: Clock insertion from the pins to the mean register (ps)
   :header-rows: 1

   * - Level, clock
     - SS
     - TT
     - FF
     - Port-register skew, SS
   * - ``stq_top``, ``core_clk``
     - 496.2
     - 374.9
     - 304.8
     - 41.9 (at most 55.6)
   * - ``stq_top``, ``ring_clk``
     - 191.6
     - 147.0
     - 122.0
     - 37.2 (at most 200)
   * - ``stq_slice``, ``core_clk``
     - 264.4
     -
     -
     - 19.0 (at most 55.6)
   * - ``stq_slice``, ``ring_clk``
     - 52.4
     -
     -
     -

The top's insertion figures come from the views of trial top-strip-1 (its timing view
of each corner, written in a session of its own) and the skew from its sign-off run
signoff-top-12; the slice's come from clean-5's slice abstract, which gives SS only,
and its sign-off run signoff-slice-11 (``runs/top-strip-1.rst``).

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and may be asserted and released
asynchronously. Inside, each is synchronized by two flops in its own domain, and each
slice receives it one cycle later through its own register. Hold each pin low for at
least 4 cycles of its own clock so that every flop sees the reset.

``core_rst_n`` is the ARESETn of ``s_axi`` and ``m_axi`` and the reset of the
descriptor lanes and ``cevt``. Drive the reset of the host interface, the flag slave
and the transmit engine from the same source, because transfers in flight on these
ports are lost in a core reset and the block does not resume a half-done burst or
match events against a cleared tracking FIFO.

After the release of ``core_rst_n`` the block walks its counter SRAMs for 128 core
cycles and keeps ``s_axi_awready``, ``s_axi_wready`` and ``cevt_ready`` low until the
walk has ended. Software must then:

#. wait for the first ring access to a core register that completes without error
#. write ``FLAG_BASE0`` to ``FLAG_BASE3`` (``flag_base`` is 0 after a core reset)
#. write the descriptors and then the setup of every stream that it uses

The descriptor pools keep their contents through a core reset but hold unknown data
after power-up.

``ring_rst_n`` can be asserted alone, and the core keeps running through it. The ring
master is either reset with it or must restart after it as the ring rules below give.
The two resets can be released in either order.

AXI defaults on m_axi
---------------------

The flag master has no AWID, AWLEN, AWSIZE, AWBURST, WSTRB or WLAST port. Tie these at
the interconnect to the values of its flag writes.

.. list-table:: m_axi tie-offs
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Value
   * - AWID
     - one fixed ID (0), so that the flags of a stream are written in order
   * - AWLEN
     - 0 (single beat)
   * - AWSIZE
     - 100 (16 bytes)
   * - AWBURST
     - 01 (INCR)
   * - WSTRB
     - all ones
   * - WLAST
     - 1

AWLOCK, AWCACHE, AWPROT and AWQOS are not driven by the block. Tie them to the values
that the system uses for a normal write to GPU memory. ``m_axi`` only writes and
has no BID input, so the interconnect must return the responses of this master in
order.

The host slave ``s_axi`` is write-only. It has no AR or R channel, so the interconnect
must answer any read of its window itself. The slave takes a 16-bit address and a 4-bit
ID, and ignores AWLOCK, AWCACHE, AWPROT and AWQOS. It takes the burst length from AWLEN
and does not check WLAST, so the interconnect must deliver well-formed bursts. A W beat
is taken only two cycles after its AW, so the host path must issue AW ahead of W to
write one beat a cycle.

Register ring
-------------

The ring is a 16-bit daisy chain on ``ring_clk`` that enters at the top's ``ring_in``,
passes the top node and the four slices, and leaves on ``ring_out``. Connect
``ring_out`` back to the ring master. The hop of a HEADER selects the node: 0 for the
top, 1 to 4 for ``u_slice0`` to ``u_slice3``.

The master must follow the rules of the interface document (section Register ring).
It sends IDLE whenever it has nothing to send, keeps one access outstanding, and after
a ring reset sends no HEADER until ``ring_out`` shows IDLE. An access to a core register
while a core reset or counter walk may be in progress comes back with the error bit
set, and the master should try it again later.

Scan
----

``scan_en`` must be 0 in functional mode. While it is 1 every clock gate is open and
both clocks must run at the scan shift period. The top has 44 chains, and the top ports
reach every chain.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 24 20 56

   * - Bits of ``scan_in`` and ``scan_out``
     - Domain
     - Chain
   * - ``9k`` to ``9k+7``
     - core
     - core chains 0 to 7 of ``u_slice`` ``k`` (k = 0 to 3)
   * - ``9k+8``
     - ring
     - ring chain of ``u_slice`` ``k``
   * - 36 to 42
     - core
     - core chains of the top
   * - 43
     - ring
     - ring chain of the top

Every chain holds at most 600 flops of one domain, and is stitched in placement order.

Hand-off views
--------------

Each level, ``stq_slice`` and ``stq_top``, is handed off as GDS, a LEF abstract, Liberty
at SS, TT and FF, two netlists, SPEF and the SDC of the ``func`` and ``scan`` modes. The
views are written from the level's final database into ``build/views/stq_slice`` and
``build/views/stq_top``. The chip uses the views of ``stq_top``. The slice views are the
ones that the top was built with, and you need them to repeat flat timing.

In the table, ``LEVEL`` stands for ``stq_slice`` or ``stq_top``.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - File
     - Made by
     - Leaves out
   * - ``LEVEL.gds``
     - A copy of the level's final GDS. The top's holds the four slices merged.
     - The kit's SRAMs (``fakeram_256x128``, ``fakeregfile_128x64`` and
       ``fakeregfile_64x64``) have no layout in the kit, and stay empty cells.
   * - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database, with the
       signal pins, the supply pins ``VDD`` and ``VSS``, and obstructions that block
       every layer the level uses. The slice's is the abstract that the top was built
       with.
     - The layout inside the outline, for which the obstructions stand.
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - ``write_timing_model``, one corner to an OpenROAD session, in the ``func`` mode
       on the level's SPEF. The clocks propagate through the routed tree, so every
       arc counts the clock insertion from the level's clock pins, and no driving
       cell is set on the clock ports (the shared constraints leave them undriven
       when ``::stq_timing_view`` is set). The top reads the slice's Liberty views for
       its four slice instances. The slice's views are those of the abstract stage.
     - The ``scan`` mode has no Liberty view. The kit's SRAM timing is typical only,
       so every corner reads the same SRAM Liberty, derated by 10% in the SDC, and
       arcs through an SRAM are estimates at SS and FF. ``VDD`` and ``VSS`` appear
       as plain input pins of no capacitance, without ``pg_pin`` groups, as
       ``write_timing_model`` writes them.
   * - ``LEVEL.v``
     - A copy of the final netlist.
     - Supply pins, fillers and tap cells.
   * - ``LEVEL_pg.v``
     - ``write_verilog -include_pwr_gnd`` on the final database, with ``VDD`` and
       ``VSS`` on every cell, SRAM and slice instance.
     - Fillers and tap cells.
   * - ``LEVEL.spef``
     - Extraction of the final database with the kit's via resistance on every cut
       layer, as sign-off extracts.
     - The kit has one extraction rule file, so there is one extraction corner, and
       this SPEF serves SS, TT and FF alike. The top's SPEF holds the top's nets,
       and the nets inside each slice are in the slice's SPEF.
   * - ``LEVEL_func.sdc``, ``LEVEL_scan.sdc``, ``LEVEL_common.sdc``
     - Copies of the constraints that the level's sign-off configuration names for
       each mode, and of the shared file that both source.
     - The mode files source the shared file by its path in the repository, and the
       shared file sources the sign-off command's SDC procedures, which place the port
       budgets at the mean clock arrival. Those procedures are not among the views.

Writing the views
~~~~~~~~~~~~~~~~~

Write the views with::

    make views

The target first brings the slice's abstract and the top's final database up to
date, and writes the views to ``VIEWS_DIR`` (``build/views`` by default). Each view
is written again only when the content of its inputs changes. The target stops with
an error when a view is missing or empty. It then reads the Liberty views back with
OpenSTA and the abstracts with OpenROAD, and stops on a parse error, on a view without
the level's cell or pins, and on an abstract without signal pins, supply pins or
obstructions.

``make views-fault`` feeds these checks an empty netlist, a missing SPEF, a Liberty
view cut short and an abstract cut short, and fails unless each one is caught.

Run views-1 (slice of route-3, top of patch-top-1) wrote all 22 views, each was read
back without a warning, and the fault target caught all four bad inputs. Each level's
SPEF matched its final stage's SPEF past the header. ``make views`` on main's layout
(clean-5's slice and trial top-strip-1's top) wrote every view again and read the
Liberty views and the abstracts back without a warning.

Pin order
~~~~~~~~~

The pin order of both edges of the slice and of the top, with layers and positions on
the final outline, is in the pin tables (``doc/pins.rst``), which ``make pin-table``
writes from the pin order files and the final DEFs. The same target fails when a DEF's
order differs from its pin order file.

Latency on the final netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-netlist-latency`` runs the bench's ``latency`` test on the top's final
netlist with the slice's final netlist in all four slice places, so the simulation
holds no RTL of the design. It is zero-delay and not back-annotated: cells take their
function from the kit's Liberty, the clock gates a latch model of the kit's ICG, and
the SRAMs the project's models. It passes on one ``FIGURE latency_cycles`` line of at
most 12 and ``BENCH PASS``. Run latency-netlist-1 (slice of route-3, top of
patch-top-1) printed 11 cycles, and the same check on main's layout (run
top-strip-1-checks) printed 11 cycles. Its fault target ties the D pin of one descriptor
flop in a copy of the slice netlist, and the bench's failure was caught.

Placement
---------

Place ``stq_top`` in R0. Inside it, the four slice copies are placed from north
(``u_slice0``) to south (``u_slice3``), all in R0, with the top's own logic in strips on
the west and east edges. The block routes signals on M1 to M7. M8 and M9 over the block
carry its power grid, so the chip must not route over it on M8 or M9. Keep the chip's
signal routes on M7 and below out of the block's outline as well.

Power
-----

The block's supply pins are VDD and VSS on M9. The grid is designed for VDD and VSS
bumps alternating on a 50 um pitch over the whole block outline, with each bump landing
on the M9 strap of its own rail. Place the block so that the chip's bump array lines up
with this pattern, because the block's IR drop is computed with feed points along
the M9 straps of each bump's own rail under its 16 um pad.

The block's IR budget is 3% of 0.7 V per rail at 1.25 times its peak workload power,
measured from the bumps to the cells. Drops in the package and the bumps themselves
are outside this budget and belong to the chip.

IR per instance
~~~~~~~~~~~~~~~

``make check-ir-instances`` gives the static drop of each slice copy and of the top's
own grid at 1.25 times the peak workload power, against 21.0 mV per rail, and
``make ir-maps`` draws one picture per rail for the top and for each copy. The model
and the hand-checked strap case are in ``runs/ir-trace-1.rst``. The figures below
come from the check's run top-strip-1-checks on main's layout (clean-5's slice and
trial top-strip-1's top, ``runs/top-strip-1.rst``), and its maps, written by
``checks/ir_map.py``, are in ``runs/top-strip-1-ir/``. A slice copy's figure is the
drop on the top's grid at that copy's feed points plus the drop on the slice's own
grid.

.. list-table:: Worst static drop at 1.25 times the peak power, top-strip-1 (mV)
   :header-rows: 1

   * - Region
     - VDD
     - VSS
     - Limit
   * - ``u_slice0``
     - 7.66
     - 10.67
     - 21.0
   * - ``u_slice1``
     - 7.73
     - 10.62
     - 21.0
   * - ``u_slice2``
     - 7.88
     - 10.51
     - 21.0
   * - ``u_slice3``
     - 7.99
     - 11.05
     - 21.0
   * - top's own grid
     - 12.78
     - 13.22
     - 21.0

Sign-off's own IR check on the same layouts (runs signoff-slice-11 and
signoff-top-12) reads 0.299% (2.09 mV) for the slice alone and 1.61% (11.24 mV) for
the top with the slices' power in their outlines.

The top's worst point on both rails is at the completion engine's SRAM in the south of
the west strip.

Power per instance
~~~~~~~~~~~~~~~~~~

``make check-power-instances`` simulates the bench's ``workload`` run on both final
netlists together and reports each slice copy, the top's own cells and each SRAM at the
typical corner. Run power-1 (slice of route-3, top of patch-top-1) is recorded in
``runs/power-1.rst``. The figures below come from the same check in run
top-strip-1-checks on main's layout (``runs/top-strip-1.rst``): 4.000 doorbells and
4.000 descriptors a cycle in the window, 99.0% of the slices' pins and 99.2% of the
top's annotated from the simulation, the parts within 0.007% of the timer's total.

.. list-table:: Power at the peak workload, top-strip-1 (mW)
   :header-rows: 1

   * - Part
     - 1.0 times
     - 1.25 times
   * - ``u_slice0``
     - 15.46
     - 19.33
   * - ``u_slice1``
     - 15.56
     - 19.46
   * - ``u_slice2``
     - 15.58
     - 19.47
   * - ``u_slice3``
     - 15.75
     - 19.68
   * - top's own standard cells
     - 16.83
     - 21.03
   * - skid FIFO SRAMs, each (1.2 mW in the memories table)
     - 0.13
     - 0.16
   * - completion buffer SRAM (1.8 mW in the memories table)
     - 4.97
     - 6.21
   * - in each slice: counter SRAMs, each (1.8 mW in the memories table)
     - 2.74
     - 3.43
   * - in each slice: pool SRAMs, each (2.5 mW in the memories table)
     - 1.34 to 1.35
     - 1.68 to 1.69
   * - whole block
     - 84.66
     - 105.83

Each SRAM carries at least its power from the memories table in the IR runs. Where the
kit's model draws less at the peak (the pool SRAMs at 1.34 mW and the skid FIFO SRAMs,
which the workload bypasses), the sign-off configurations add the difference to each
instance.

Open items
----------

Both levels pass sign-off on main's layout (runs signoff-slice-11 and signoff-top-12).
What an integrator should still know:

- The slice's utilization is 53.6% after routing, over the project's floorplan check
  (53.5% for the specification's 53%), which ``signoff/pending`` lists.
- Hold at the top is +5.7 ps at FF, inside the top, and +1.9 ps in flat timing with
  the four slices' netlists; the block's own margins at its ports are larger (output
  hold +29.5 ps at FF).
- The top's worst setup path (+12.3 ps at SS, into the write response's clock gate)
  rests on two SLVT cells.
- SRAM timing and power come from the kit's typical-only models, so figures resting
  on them are estimates, and the IR runs top the SRAMs up to the memories table.
- The slice's timing views come from its abstract, which gives the clock insertion at
  SS only; the top's timing views give it at SS, TT and FF.
- The README lists the flow's known weaknesses.
