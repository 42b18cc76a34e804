# Stricter antenna check

Sign-off's drc runs the kit's antenna deck. That deck waives a gate whose net
holds a diode anywhere, even where only a higher metal joins the diode, so a
long wire on a lower metal that reaches the gate before the diode passes. The
partition's abstract also carries no antenna values, so the top's own antenna
repair cannot see the partition's gates behind its pins.

`strict_antenna.sh` runs a copy of the kit's `antenna.drc` with the three
edits that `signoff help closing` gives for ihp-sg13g2: at each metal level a
gate counts as protected only if a diode of over 0.16 um2 joins its net through
that level and those below. The script makes the copy at run time from the
kit's deck under `$PDK_ROOT` and fails if any edit no longer applies.
`summary.py` then reads the markers:

- Ant.b markers (cumulative metal ratio without a diode) are grouped by gate
  polygon, each with its worst cumulative ratio. A gate over 220 fails the
  check; the tool manual lets a ratio up to 220 stand with this deck, against
  the kit's limit of 200, and such gates are listed in the table.
- A marker of any other rule (Ant.a, Ant.c, Ant.d on vias, Ant.e to Ant.i)
  fails the check.
- A missing or unreadable report, a marker without a polygon or ratio, a deck
  that stops or does not reach its last rule, and a missing tool or deck fail
  the check.

## Running it

    make antenna-strict BUILD=build NUM_CORES=8

runs both levels' `6_final.gds` and writes `build/antenna/<level>/summary.txt`.
The deck takes about 9 minutes on the partition and 22 minutes on the top at
15 threads (flow-48 and flow-51 GDS). `make signoff` runs it after both levels'
GDS are written.

## Cases

`make antenna-strict-cases` writes three small GDS with
`tests/cases/antenna_long_wire.py`: an `sg13g2_inv_1` whose input runs 300 um
on Metal4 (cumulative ratio 250.0), with no diode, with an `sg13g2_antennanp`
joined through Metal1 to Metal4, and with that diode joined only through
Metal5. The first and third must fail and the second must pass; the third
passes the kit's own deck. A truncated report must fail too. CI runs these
cases; it does not run the deck on the layouts.
