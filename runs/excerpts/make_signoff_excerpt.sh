#!/bin/bash
# Writes runs/excerpts/run19_make_signoff.txt from the logs of a clean make signoff run
# in /var/cache/crombec/clean (its make log signoff.log, time.log and build/signoff/).
# writes the excerpt of the clean make signoff run to $1
V=run19; C=/var/cache/crombec/clean; M=$C/main; S=$M/build/signoff
out=$1
{
echo "# Excerpt of make signoff FLOW_VARIANT=$V NUM_CORES=12 on a clean clone of 0db2493"
echo "# (2026-12-25). Written by runs/excerpts/make_signoff_excerpt.sh from the run's logs: time.log, build/signoff/${V}_eco_ant.log,"
echo "# build/signoff/${V}_eco_ant_checks.log, build/signoff/${V}_eco_ant_slot.log, and the"
echo "# summary lines of eco-antenna and slot-eco and the own-check lines of the make log."
echo "# Own-check lines are the make targets' own lines (check: PASS or FAIL)."
echo; echo "## time.log"; cat $C/time.log
echo; echo "## v1.2 flow: ECO summary lines (make log)"; grep -E "^eco end|^eco antenna" $C/signoff.log | grep -v "left alone\| from sg13g2"
echo; echo "## v1.2 sign-off on ${V}_eco_ant (build/signoff/${V}_eco_ant.log, -j 8)"
grep -E "^(PASS|FAIL|OPEN|N/A|SIGNOFF|figures)" $S/${V}_eco_ant.log | sed -E 's/^(N\/A +lock +).*/\1(line shortened in this excerpt: the clone has no lock folder beside it, so nothing was compared)/'
echo; echo "## own checks on ${V}_eco_ant (build/signoff/${V}_eco_ant_checks.log)"
grep -E "^[a-z-]+: (PASS|FAIL)$" $S/${V}_eco_ant_checks.log
echo; echo "## slot-eco (make log)"; grep -E "^slot eco(:| end| placed: setup WNS| repaired: setup WNS)|^slot-eco" $C/signoff.log
echo; echo "## ECO sign-off on ${V}_eco_ant_slot (build/signoff/${V}_eco_ant_slot.log, -j 11)"
grep -E "^(PASS|FAIL|OPEN|N/A|SIGNOFF|figures)" $S/${V}_eco_ant_slot.log | sed -E 's/^(N\/A +lock +).*/\1(line shortened in this excerpt: the clone has no lock folder beside it, so nothing was compared)/'
echo; echo "## own checks on ${V}_eco_ant_slot (make log, after the ECO sign-off)"
sed -n '/signoff run signoff\/crombec_slot_eco.toml/,/^release v1.2, /p' $C/signoff.log | grep -E "^[a-z-]+: (PASS|FAIL)$"
echo; echo "## make log, last lines"; tail -5 $C/signoff.log
} > $out
