106 Top: a deeper north margin and a clock branch for the north port registers
==============================================================================

Run 104 left 1,786 overflowed gcells at the north end of the centre channel, where the ``place*`` pins, their 208
skid registers and the wires down the channel all met in a 4.5 um margin. The north margin is now 10 um and the centre
channel 11.8 um (11.6 um on the placement grid, the other channels stay at 9.9 um), and the north fence now spans the
margin 30 um either side of the channel and the channel's top 15 um. The die is 507.7 x 257.9 um (1.97:1).

The top ran from its clock-tree database to global route on slice views written one corner a session from the slice's
final database (``scripts/stage.sh``, four threads). Global routing ended with no overflow, 413,156 um of wire:

.. code-block:: text

   Total          9975092        649801            6.51%             0 /  0 /  0

Clock tree
----------

With the overflow gone the ``place*`` inputs were the worst paths, -82 ps at SS after the tree. The north port
registers were clocked 2 to 28 ps after the mean at FF, so their input paths needed hold buffers (229 ps at SS on
``place1_data[20]``), and the port budget at the mean arrival left no room for them. Two causes showed in the tree:

- The legalizer kept the tree's leaf buffers and the hold buffers out of the port fences, since they belong to no group.
  The north leaves stood in a row below the fence and drove up to 30 um of wire into it (54 ps at FF against 23 ps for
  other leaves). ``cts.tcl`` now adds a leaf or hold buffer whose loads all lie in one fence to that fence, at the
  centre of its loads. The first version took every buffer, and moved setup repair's repeater chains to their loads,
  which left a long wire undriven (-155 ps). Only leaf and hold buffers move now.
- Lifting single north leaves one level up the tree spread the registers from -26 to +33 ps around the mean and was
  dropped. The north port registers now get a branch of their own at the depth of their old leaves: a BUFx12 in the
  fence fed from the net three buffers above them, and one BUFx12 for each group of at most 16 registers within 20 um.
  The tree buffers that this leaves without loads are removed.

.. list-table:: After the tree, placement parasitics, ``flow/csb_top/report_timing.tcl``
   :header-rows: 1

   * - version
     - WNS / TNS at SS, ps
     - ``place*`` input slack, SS
     - ``place*`` hold, FF
     - ``place*`` registers against the mean, FF
   * - tree as built (a)
     - -82.0 / -1,221
     - -82.0
     - -
     - -
   * - leaves and every buffer into the fences (b)
     - -155.0 / -3,588
     - +24.6
     - -
     - -
   * - leaves and hold buffers into the fences (c)
     - -42.8 / -108.7
     - -42.8
     - -1.5
     - +13.0 to +23.6 ps
   * - single leaves lifted (d)
     - -41.0
     - -41.0
     - -4.5
     - -11.4 to +29.3 ps
   * - own branch (f, committed)
     - -1.9 / -4.3
     - +20.3
     - +4.4
     - +0.1 to +27.8 ps

The branch takes 513 hold buffers at the tree's repair, on the paths from the north registers to the spine, which
have most of the cycle to spare. Not run on these versions: detailed routing and sign-off; the committed version
goes on through routing from a rebuilt chain of stages.

Detailed routing
----------------

The committed version then ran from synthesis through ``scripts/stage.sh csb_top route`` and ``final`` on the final
slice's views. Global routing: 0 overflow, 405,739 um, setup +0.1 ps and hold +1.0 ps after the flow's repair (113 hold
endpoints short of its 12 ps margin, RSZ-0064). Detailed routing went from 8,453 markers after the first pass to 24 and
then 0, with 368,875 um of wire, and the final stage wrote the GDS (``doc/images/csb_top_routed.png``). The top's
sign-off run, its DRC and LVS, flat timing and the top's IR analysis were not run in the session.
