Global route with a maximum wire length, gr-wire-1
==================================================

Clean-1's routed top had 28 pins over the slew limit, all on nets of 177 to 300 um
that global route had passed with its 10% slew margin (``runs/clean-1.rst``, Top,
detailed route and routed repair). Gr-wire-1 judges, at global route, the fix that
follows: let the global-route repair buffer every net longer than a maximum wire
length as well as by slew.

The run took clean-1's top clock tree database (flow a70af6f) and ran the global-route
stage script with one change, made in a scratch copy and not committed, at 3 threads::

    -  repair_design -slew_margin $::env(GR_SLEW_MARGIN)
    +  repair_design -slew_margin $::env(GR_SLEW_MARGIN) -max_wire_length $::env(GR_MAX_WIRE)

with ``GR_MAX_WIRE=150`` (um) and every other setting as clean-1's.

.. list-table:: Top at global route, clean-1 against gr-wire-1 (flow's own timer, estimated parasitics)
   :header-rows: 1

   * - Figure
     - clean-1
     - gr-wire-1
   * - Nets buffered by the first repair
     - 21 (21 buffers)
     - 221 (402 buffers)
   * - Setup WNS SS (ps)
     - +2.6
     - +4.7
   * - Hold WNS SS / FF (ps)
     - -0.9 / +1.4
     - -2.0 / -1.2
   * - Overflow
     - 0
     - 0
   * - Cells
     - 27,476
     - 28,650
   * - Utilization (stage report)
     - 83.0%
     - 83.2%

The length bound costs 1,174 cells and no routing resource that global route could
see, and keeps setup. Whether it clears the routed slew is not known: that takes a
detailed route of the top (about 2.5 hours at 12 threads), which this run did not
make. It is the change to judge first on the next routed top.

The same changed script, run on clean-1's slice clock tree database at the slice's
settings (no wire bound, 8 threads as the stage runs), wrote a global-route database
byte-identical to clean-1's (MD5 30640e864e7d5473c63d309c74f9defb for both). Putting the
option into the global-route stage therefore makes the slice's global route run again
but changes none of its later stages.
