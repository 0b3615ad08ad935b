#!/bin/sh
# Parses every recipe of the Makefile and flow/handoff.mk, in both revisions,
# as make expands it, with /bin/sh -n in place of make's shell
# (flow/check/parse_shell.sh). Nothing in a recipe runs, not even a sub-make,
# so it is safe beside a build. Prerequisite files that stages of the flow
# write are made empty in a scratch build folder, so that the targets that
# need them are expanded too. It passes only if make ends with no error and
# every revision parsed recipe lines.
# Usage: flow/check/recipes.sh [extra makefile ...]  (an extra makefile is
# read after the project's, for the check's own bad case)
set -u
# a make that calls this check passes nothing on to the make below
unset MAKEFLAGS MFLAGS MAKELEVEL
cd "$(dirname "$0")/../.."
work=$(mktemp -d /tmp/umber-recipes.XXXXXX)
trap 'rm -rf "$work"' EXIT
makefiles="-f Makefile"
for extra in "$@"; do makefiles="$makefiles -f $extra"; done
targets=$(grep -hoE '^[a-zA-Z0-9_%-]+:([^=]|$)' Makefile flow/handoff.mk "$@" | sed 's/:.*//' | sort -u)
[ -n "$targets" ] || { echo "recipes: FAIL, no target found"; exit 1; }
status=0
for variant in base final; do
  log=$work/$variant.log
  : > "$log"
  for attempt in 1 2 3 4; do
    : > "$work/parsed.txt"
    PARSE_LOG=$work/parsed.txt make -k --no-print-directory $makefiles SHELL="$PWD/flow/check/parse_shell.sh" \
      VARIANT=$variant BUILD="$work/build/$variant" BASE_BUILD="$work/build/base" \
      $targets > "$log" 2>&1
    rc=$?
    # files that the flow's stages write and no rule here makes
    missing=$(sed -n "s/^make: \*\*\* No rule to make target '\([^']*\)'.*/\1/p" "$log" | sort -u)
    [ -n "$missing" ] || break
    for file in $missing; do
      case $file in
        "$work"/*) mkdir -p "$(dirname "$file")" && : > "$file" ;;
        *) echo "recipes: FAIL, $variant: no rule to make $file outside the scratch folder"; status=1; break 2 ;;
      esac
    done
  done
  lines=$(grep -c '' "$work/parsed.txt")
  errors=$(grep -c 'Syntax error\|syntax error\|\*\*\*' "$log")
  grep 'Syntax error\|syntax error\|\*\*\*' "$log" | sed "s/^/recipes: $variant: /"
  echo "recipes: $variant: $lines recipe lines parsed, make exit $rc, $errors errors"
  if [ "$rc" -ne 0 ] || [ "$errors" -ne 0 ] || [ "$lines" -eq 0 ]; then status=1; fi
done
if [ $status -eq 0 ]; then echo "recipes: PASS"; else echo "recipes: FAIL"; fi
exit $status
