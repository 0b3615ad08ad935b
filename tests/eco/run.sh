#!/bin/sh
# The top's ECO stage (make top-eco) run with a stand-in for the top's flow
# command (tests/eco/stand_in_flow.sh), which runs no tool, to check the
# stage's own sequence as the Makefile describes it: which rounds run, which
# of them take the threshold voltage pass and which settings, which round's
# result becomes the stage's, that a stage whose inputs are unchanged runs no
# round, and that a stopped stage keeps its finished rounds. It takes seconds.
# Usage: tests/eco/run.sh [Makefile]  (another makefile, for the check's bad
# case)
set -u
cd "$(dirname "$0")/../.."
unset MAKEFLAGS MFLAGS MAKELEVEL
makefile=${1:-Makefile}
work=$(mktemp -d /tmp/umber-eco-stage.XXXXXX)
trap 'rm -rf "$work"' EXIT
build=$work/build
trace=$work/trace.txt
fails=0
fail() { echo "eco stage: FAIL, $*"; fails=$((fails + 1)); }

# the routed top that the stage starts from
mkdir -p "$build/umber_rrs/results"
echo "route" > "$build/umber_rrs/results/5_route.odb"
echo "route" > "$build/umber_rrs/results/5_route.sdc"

# $1 the round folders that the judge finds clean
stage() {
  : > "$trace"
  STAND_IN_TRACE=$trace STAND_IN_CLEAN="$1" make --no-print-directory -f "$makefile" -o top-route top-eco \
    VARIANT=base BUILD="$build" top_flow="$PWD/tests/eco/stand_in_flow.sh" > "$work/make.log" 2>&1
}
# folders whose calls ran the given script, in order
ran() { awk -v s="$1" '$2 == s { printf "%s%s", sep, $1; sep = " " }' "$trace"; }
settings() { awk -v f="$1" '$1 == f && $2 == "eco.tcl" { $1 = ""; $2 = ""; sub(/^ +/, ""); print }' "$trace"; }
expect() { [ "$2" = "$3" ] || fail "$1: '$2', expected '$3'"; }
first_line() { head -n 1 "$1" 2>/dev/null; }

# 1. no round clean: all six, the fifth in the stage's own folder, which
# stays the stage's result
stage ""
rc=$?
expect "no clean round: make's exit" "$rc" 0
expect "no clean round: judged" "$(ran eco_judge.tcl)" "umber_rrs_eco1 umber_rrs_eco2 umber_rrs_eco3 umber_rrs_eco4 umber_rrs_eco umber_rrs_eco6"
expect "no clean round: threshold voltage pass" "$(ran eco_vt.tcl)" "umber_rrs_eco1 umber_rrs_eco2 umber_rrs_eco4 umber_rrs_eco umber_rrs_eco6"
for round in umber_rrs_eco1 umber_rrs_eco2 umber_rrs_eco4 umber_rrs_eco umber_rrs_eco6; do
  case " $(settings $round) " in
    *" ECO_SETUP_MARGIN=-1176 "*) ;;
    *) fail "no clean round: $round repairs setup before its route: $(settings $round)" ;;
  esac
done
case " $(settings umber_rrs_eco3) " in
  *" ECO_SETUP_MARGIN=-1176 "*) fail "no clean round: the third round does not repair setup: $(settings umber_rrs_eco3)" ;;
esac
for round in umber_rrs_eco1 umber_rrs_eco2 umber_rrs_eco3; do
  case " $(settings $round) " in *" ECO_SLEW_FRACTION="*) fail "no clean round: $round counts pins under the limit" ;; esac
done
for round in umber_rrs_eco4 umber_rrs_eco umber_rrs_eco6; do
  case " $(settings $round) " in *" ECO_SLEW_FRACTION=0.8 "*) ;; *) fail "no clean round: $round is not a last slew round" ;; esac
done
expect "no clean round: the stage's result" "$(first_line "$build/umber_rrs_eco/results/6_final.odb")" "umber_rrs_eco"
expect "no clean round: the fifth round's start" "$(first_line "$build/umber_rrs_eco/results/5_route.odb")" "umber_rrs_eco4"
expect "no clean round: the sixth round's start" "$(first_line "$build/umber_rrs_eco6/results/5_route.odb")" "umber_rrs_eco"
expect "no clean round: the last call" "$(tail -n 1 "$trace")" "umber_rrs_eco save_layout.tcl"
[ -s "$build/umber_rrs_eco.digest" ] || fail "no clean round: no digest of the stage's inputs"
cp "$work/make.log" "$work/make_first.log"

# 2. the same inputs again: no round runs
stage ""
expect "unchanged inputs: make's exit" "$?" 0
expect "unchanged inputs: calls" "$(cat "$trace")" "umber_rrs_eco save_layout.tcl"

# 3. a stage stopped in its fourth round, before the fifth began: the first
# three are kept, and so is the sixth, whose start comes out the same
rm -rf "$build/umber_rrs_eco.digest" "$build/umber_rrs_eco4/results/6_final.odb" "$build/umber_rrs_eco"
stage ""
expect "stopped stage: make's exit" "$?" 0
expect "stopped stage: rounds that ran" "$(ran eco.tcl)" "umber_rrs_eco4 umber_rrs_eco"
expect "stopped stage: judged" "$(ran eco_judge.tcl)" "umber_rrs_eco1 umber_rrs_eco2 umber_rrs_eco3 umber_rrs_eco4 umber_rrs_eco umber_rrs_eco6"

# 4. a new routed database and a clean second round: the stage ends there
rm -rf "$build"/umber_rrs_eco*
echo "route 2" > "$build/umber_rrs/results/5_route.odb"
stage "umber_rrs_eco2"
expect "clean second round: make's exit" "$?" 0
expect "clean second round: judged" "$(ran eco_judge.tcl)" "umber_rrs_eco1 umber_rrs_eco2"
expect "clean second round: the stage's result" "$(first_line "$build/umber_rrs_eco/results/6_final.odb")" "umber_rrs_eco2"
[ ! -e "$build/umber_rrs_eco3" ] || fail "clean second round: a third round ran"
[ -f "$build/umber_rrs_eco/results/eco_clean.txt" ] || fail "clean second round: the result has no eco_clean.txt"

# 5. a new routed database and a clean sixth round: it replaces the fifth
rm -rf "$build"/umber_rrs_eco*
echo "route 3" > "$build/umber_rrs/results/5_route.odb"
stage "umber_rrs_eco6"
expect "clean sixth round: make's exit" "$?" 0
expect "clean sixth round: the stage's result" "$(first_line "$build/umber_rrs_eco/results/6_final.odb")" "umber_rrs_eco6"
[ ! -e "$build/umber_rrs_eco6" ] || fail "clean sixth round: its folder was left beside the stage's"
expect "clean sixth round: the last call" "$(tail -n 1 "$trace")" "umber_rrs_eco save_layout.tcl"

if [ $fails -eq 0 ]; then
  echo "eco stage: PASS, 5 cases"
else
  echo "--- make's output of the first case"; tail -n 20 "$work/make_first.log"
  echo "eco stage: FAIL, $fails items"
  exit 1
fi
