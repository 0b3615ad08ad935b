#!/bin/sh
# Stand-in for make's shell, used by flow/check/recipes.sh: each recipe line
# that make would run is written to $PARSE_LOG and read by /bin/sh -n, which
# parses it and runs nothing. A line that does not parse makes make stop that
# target with the shell's own message.
[ "$1" = "-c" ] && [ $# -eq 2 ] || { echo "parse_shell: unexpected arguments: $*" >&2; exit 2; }
printf '%s\n' "$2" >> "${PARSE_LOG:?parse_shell: PARSE_LOG is not set}"
exec /bin/sh -n -c "$2"
