#!/bin/sh
# Stand-in for the top's flow command in tests/eco/run.sh. It takes the
# flow's arguments (VAR=value settings and targets), writes one line to
# $STAND_IN_TRACE for each call (the call's folder, then its RUN_SCRIPT's
# name or its targets, and for eco.tcl its ECO_* settings in their order on
# the command line), and writes the files that the ECO stage's recipe
# reads next:
#   the fill, final and GDS targets: 6_final.odb, .sdc and .gds in the
#     results, whose content names the folder and its 5_route.odb, so that
#     each round starts from a database of its own;
#   eco_judge.tcl: eco_clean.txt when the folder's name is in
#     $STAND_IN_CLEAN (a list of round folders that the judge finds clean).
# It runs no tool.
set -u
work=""; results=""; script=""; targets=""; eco=""
for arg in "$@"; do
  case $arg in
    WORK_HOME=*) work=${arg#WORK_HOME=} ;;
    RESULTS_DIR=*) results=${arg#RESULTS_DIR=} ;;
    RUN_SCRIPT=*) script=$(basename "${arg#RUN_SCRIPT=}") ;;
    ECO_*=*) eco="$eco $arg" ;;
    *=*) ;;
    *) targets="$targets $arg" ;;
  esac
done
[ -n "$work" ] && [ -n "$results" ] || { echo "stand_in_flow: no WORK_HOME or RESULTS_DIR" >&2; exit 2; }
folder=$(basename "$work")
case $targets in
  " run") if [ "$script" = eco.tcl ]; then echo "$folder $script$eco"; else echo "$folder $script"; fi >> "${STAND_IN_TRACE:?}" ;;
  *) echo "$folder$targets" >> "${STAND_IN_TRACE:?}" ;;
esac
mkdir -p "$results"
case $script in
  eco_judge.tcl)
    for clean in ${STAND_IN_CLEAN:-}; do
      [ "$clean" = "$folder" ] && echo "clean" > "$results/eco_clean.txt"
    done ;;
esac
case $targets in
  *do-gds*)
    [ -f "$results/5_route.odb" ] || { echo "stand_in_flow: $results/5_route.odb missing" >&2; exit 1; }
    for ext in odb sdc gds; do
      { echo "$folder"; cat "$results/5_route.odb"; } > "$results/6_final.$ext"
    done ;;
esac
exit 0
