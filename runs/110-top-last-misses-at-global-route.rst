110 Top: the last slew and hold misses mended at global routing
================================================================

The closing ECO trials of run 109 stopped in detailed routing, so the two misses that run 109's sign-off left (hold
-0.23 ps at FF on a ``place3_valid`` path and one net at 176.1 ps of slew) are mended before detailed routing instead,
in ``flow/csb_top/route_repair.tcl``. The top was rebuilt from global routing on; the slice and the top's stages up to
the clock tree are those of run 109. Eight threads.

What changed, and why
---------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - script
     - change and its reason
   * - ``flow/csb_top/route_repair.tcl``
     - After the repairs of run 109, each net with a pin over 120 ps on global-routing parasitics gets a BUFx6f beside
       its driver, in the driver's fence if it has one (the 176.1 ps net was an SDFHx1 in the north fence driving two
       buffers outside it, read at 160 ps here). Then each endpoint of a path from an input port with hold under 18 ps
       gets a BUFx2 at its pin, in its fence, where its setup has 30 ps to spare: a flow session with both corners
       read the ``place3_valid`` path 5.5 ps better at FF than the sign-off's one-corner sessions, on top of the
       12 ps hold margin. The first run of this version crashed in ``dbGroup::addInst``: ``insert_buffer`` appends a
       number to the name it is given, so the new buffers are now found as the drivers of the pins they serve. The
       north branch's delay buffers, none of which has been needed yet, had the same fault and are found the same way.

Build
-----

- Global routing: 1 net got a buffer beside its driver, 152 input-path endpoints got hold buffers. The stage ended at
  setup +0.2 ps, TNS 0, hold +12.1 ps, no slew or capacitance violator; 92 hold buffers right behind ``place*``
  inputs, as before.
- Detailed routing: 14 min 56 s, 0 markers. Final report: setup -1.6 ps (1 endpoint), hold +6.7 ps, no slew,
  capacitance or fanout violator.
