Stricter antenna reading of the release 1.1 GDS
===============================================

Sign-off's ``antenna`` check (v11 whole run: "0 nets break an antenna rule")
reads the routed database. The kit's KLayout antenna deck, run on the GDS,
lets a net count as protected once any diode sits on it, and counts a driver
that only a higher metal joins. This probe read the v11 GDS
(``6_final.gds`` of the v11 ``make signoff``, the release 1.1 layout) with a
stricter copy of that deck, generated at run time outside the project from
the kit's ``antenna.drc``: every net with a diode is left out, and every other
net is judged on its own gate area without protection. Nothing of the deck
is committed; the commands were::

    D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
    sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/' \
        -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
        -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
    klayout -b -r strict.drc -rd input=6_final.gds -rd topcell=karri_cmp \
        -rd report=antenna.lyrdb

The probe is not a sign-off check and not one of the project's own checks;
it ran once, by hand, on 15 threads, and is recorded here because the
closing guide of the sign-off command names the kit's deck as too lenient
for nets that cross a macro's edge.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - Limit of Ant.b
     - Items
     - Time
   * - strict deck, limits as the kit gives them
     - 200 (cumulative metal to gate area)
     - 0 in every rule (Ant.a to Ant.i)
     - 16 min 19 s, 3.7 GB
   * - the same deck with the Ant.b limit divided by 50, to see it flag
     - 4
     - 24 (Metal1) to 121,791 (TopMetal2)
     - 17 min

The second run shows that the deck reads the layout's gates and nets: it
flags 120,534 gate polygons in the block's own cells and 1,252 inside the
SRAM macros. In that run the largest cumulative ratio on a net without a
diode is 198.9 (a gate at x = 741.0 um, y = 1,109.7 um, in the row band
above the line buffers), then 198.3 and 198.1, against the limit of 200.
The layout has 59 ``sg13g2_antennanp`` cells, which the flow's antenna
repair placed.

What this leaves
----------------

- No net in the release 1.1 GDS breaks the antenna rules in this stricter
  reading; the SRAMs' pins carry antenna values in their LEF, so the flow's
  repair already saw the nets that end on a macro.
- The worst unprotected nets lie within 0.6% of the limit. The flow repairs
  antennas on the global routes with ``-ratio_margin 20`` (``flow/antenna.tcl``),
  so it aims at 160, and detailed routing brought these nets to 198.9. A
  layout change that lengthens such a net can cross 200; the flow's
  ``check_antennas`` and sign-off's ``antenna`` check read the routed
  database and judge it there. Not changed in release 1.1.
