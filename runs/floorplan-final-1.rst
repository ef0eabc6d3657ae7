Floorplan checks on the final databases
=======================================

The floorplan check (``flow/check_floorplan.py``) reads one level's OpenDB database and
measures it against the floorplan and test targets of the specification (sections
Floorplan and Test) and the die area goals of the sign-off limits. It prints one line
for each check, ``pass`` or ``FAIL`` with its figure, and exits non-zero if any check
fails or cannot run. A missing database or chain file is a failure.

Running the checks
------------------

``make check-floorplan`` checks the slice's placed database, as before.
``make check-floorplan-final`` checks the final database of the slice and then of the
top, and runs both even when the first fails. It builds nothing, because a final
database takes hours, so you build the levels first.

.. list-table:: Targets
   :header-rows: 1
   :widths: 32 68

   * - Target
     - What it runs
   * - ``check-floorplan``
     - the slice's placed database
   * - ``check-floorplan-fault``
     - the slice's placed database with its eastern pool SRAM turned, which must fail
   * - ``check-floorplan-final``
     - the final database of the slice, then of the top
   * - ``check-floorplan-top-fault``
     - a broken copy of the top's final database, which must fail on every fault put in
   * - ``pin-table``
     - the pin order tables from both final DEFs, checked against the pin order files
   * - ``pin-table-fault``
     - the pin tables with two lanes swapped in the top's pin order, and with one pin
       moved in the slice's abstract, which must both fail

The fault targets write their copies under ``FLOORPLAN_FAULTS`` (by default
``build/floorplan_faults``). ``pin-table`` writes ``PIN_TABLE`` (by default
``doc/pins.rst``) and needs the names of the runs that wrote the final DEFs, as in
``make pin-table SLICE_RUN=route-3 TOP_RUN=patch-top-1``.

Figures of run floorplan-final-1
--------------------------------

Run floorplan-final-1 read the slice's final database of run route-3 (the database
signed off in route-3) and the top's final database of run patch-top-1 (the database of
sign-off run signoff-top-6), each with its ``chains.json``. The slice passed every
check. The top failed two, listed below the table.

.. list-table:: Final databases, run floorplan-final-1
   :header-rows: 1
   :widths: 26 24 30 20

   * - Target
     - Required
     - Measured
     - Result
   * - Slice utilization (cells, taps and SRAMs over the core)
     - 53% (45% to 53.5% taken)
     - 53.2%
     - pass
   * - Slice outline aspect
     - width 1.6 times height
     - 146.880 x 91.800 um, 1.6000
     - pass
   * - Slice die area
     - at most 13,500 um2
     - 13,484 um2
     - pass
   * - Top die area
     - at most 78,000 um2
     - 187.596 x 389.070 um, 72,988 um2
     - pass
   * - Top utilization
     - at most 90% (the check's bound, no specification target)
     - 83.1%
     - pass
   * - Channels between slices, north to south
     - at most 12 um
     - 6.024, 5.976 and 6.024 um
     - pass
   * - Rows and cells in the channels
     - none
     - no rows, no cells, all 3 channels under a placement blockage
     - pass
   * - Slice order and orientation
     - ``u_slice0`` north to ``u_slice3`` south, all R0
     - ``u_slice0``, ``u_slice1``, ``u_slice2``, ``u_slice3``, all R0
     - pass
   * - Macros inside the core
     - every macro
     - slice: 4 of 4; top: 8 of 9, ``u_slice0`` 0.012 um north of the core
     - slice pass, top **miss**
   * - Cells inside the macro halos
     - none (2.0 um in the slice, 3.0 um in the top)
     - none at both levels
     - pass
   * - Slice SRAM pins
     - counter SRAMs west, in one column; pool A east, pool B west
     - west, west, one column; east, west
     - pass
   * - Top SRAMs in the west strip
     - 4 skid FIFO SRAMs and the completion buffer SRAM, pins east, the buffer at the
       south end
     - 5 of 5 in the west strip, all pins east, the buffer south of every FIFO SRAM
     - pass
   * - Skid FIFO SRAM i beside and centred on ``u_slice<i>``
     - centred, taken as within one row (0.270 um)
     - beside all four; centre offsets -0.028, +0.020, -0.028 and +10.628 um
     - **miss** (FIFO 3)
   * - Pin sides
     - as the pin order files
     - no pin off its edge at either level
     - pass
   * - Signal routing layers
     - slice up to M6, top up to M7
     - slice: 21,021 routed nets, none above M6; top: 30,712, none above M7
     - pass
   * - Scan chains in the chain files
     - 9 in the slice, 8 of the top's own, at most 600 flops
     - 9, longest 541; 8, longest 542
     - pass
   * - Scan chains traced in the database
     - the chain file's order, every scan flop in one chain
     - slice: 4,381 of 4,381 flops; top: 3,896 of 3,896; no chain differs
     - pass
   * - One clock domain per chain
     - every flop of a chain on the chain's clock port
     - no chain mixes domains, every scan flop traced to ``core_clk`` or ``ring_clk``
     - pass
   * - Chain ends
     - never on a synchronizer's first stage
     - no chain ends on one (4 first stages in the slice, 6 in the top)
     - pass

The two misses of the top are these. ``make check-floorplan-final`` fails on them and
stays failing until the floorplan or the specification changes.

- ``u_slice0`` ends 0.012 um north of the core (387.192 against 387.180 um), though
  1.878 um inside the die. The macro stage snaps each slice's y to the M4 pitch of
  0.048 um by rounding to the nearest track, which moves ``u_slice0`` from 295.380 to
  295.392 um. The same snapping makes the middle channel 5.976 um and the others
  6.024 um, against the 6 um of the specification.
- Skid FIFO SRAM 3 sits 10.628 um north of the centre of ``u_slice3``. The macro stage
  keeps every skid FIFO SRAM clear of the completion buffer SRAM and its halos at the
  south end of the west strip, and that pushes FIFO 3 north. The specification says
  that each skid FIFO SRAM is centred on its slice.

Fault cases
-----------

``make check-floorplan-top-fault`` (in run floorplan-final-1) broke a copy of the top's
final database in nine ways: ``u_slice1`` and ``u_slice2`` swapped, a row and a cell
put in the channel below ``u_slice0``, the die grown 30 um north and ``u_slice0``
moved 7 um north, skid FIFO SRAM 2 turned to face west, the completion buffer SRAM
turned and moved into the slice column, one flop of the ring chain clocked from
``core_clk``, a new net routed on M8, chain 40 made to end on
``u_ring_node.u_request_sync.stage1_reg``, and chains 41 and 42 joined into one of
1,083 flops. The check failed on each of these (``die_area``, ``slice_order``,
``channels``, ``channel_rows``, ``channel_cells``, ``channel_blockages``,
``fifo_orientation``, ``fifo_beside``, ``buffer_orientation``, ``sram_strip``,
``buffer_south``, ``routing_layers``, ``chain_trace``, ``chain_length``,
``chain_domains`` and ``chain_ends``), and the target passed.

``make pin-table-fault`` failed the pin tables on the top's pin order with the
``desc1_*`` and ``desc2_*`` lines swapped (pin 131 of the east edge is ``desc1_valid``
in the DEF) and on a slice abstract with ``db_ready`` moved one M4 track north. The
pool fault case of ``check-floorplan-fault`` was also run outside its target, on the
slice's placed database, and failed on ``pool_orientation`` as before.

Not checked
-----------

- The positions of the slice's SRAM columns (38% and 59% of the core width) and the
  9 um pool channel are not measured, only the SRAMs' pin sides and the counter column.
- Rows cut 2 um around each SRAM are not checked as rows. The halo check finds any
  cell within 2 um (slice) or 3 um (top) of a macro, tap and end cells aside.
- Pins are checked for their edge and their order, and listed with their layer, but
  not for lying on M4 tracks or for the 8-track gap between interfaces.
- The layer check reads the signal wires in the database. It does not read the GDS,
  and it does not check that M8 and M9 carry power only.
- In the top, only the top's own 8 chains are traced. The slices' 36 chains through
  the top's scan ports are not.
- A synchronizer's first stage is found by its register name (``stage1`` of the
  synchronizer modules), not from the netlist's structure.
- The top's utilization has no target in the specification, and the bound of 90% is
  the check's own.
