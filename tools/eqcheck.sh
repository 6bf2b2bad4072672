#!/usr/bin/env bash
# Equivalence of a netlist against the RTL, by eqcheck
# usage: tools/eqcheck.sh [NETLIST] [STAGES]   (defaults: the placed netlist, synthesis stages)
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=$(readlink -f "${1:-build/place/pfv_placed.v}")
stages=$(readlink -f "${2:-build/synth/stages}")
threads=${THREADS:-2}

# eqcheck refuses a path through a link and inputs in its working folder
work=${EQUIV_DIR:-$(readlink -f build)/equivalence}
rm -rf "$work"
mkdir -p "$work/in"

# Libraries and lane count, as synthesis takes them
settings=$(make -s --no-print-directory -f Makefile -f - eqcheck-settings <<'MAKE'
eqcheck-settings:
	@echo 'libs="$(SLOW_LIBS) $(MACRO_LIBS)"; lanes="$(LANES)"'
MAKE
)
eval "$settings"
[ -n "$libs" ] && [ -n "$lanes" ] || { echo "no libraries or lane count from the Makefile" >&2; exit 5; }
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Reference from the RTL. The scan outputs stay: the netlist gates them with
# scan_en, which the job holds at 0, so they must read 0 as the RTL ties them.
gatesyn ref --top pfv -G LANES="$lanes" $(printf -- '--lib %s ' $libs) \
    --findings "$work/findings.txt" -o "$work/in/ref.v" $rtl
cp "$netlist" "$work/in/net.v"

# Stages of the synthesis run that made the netlist guide the search
[ -d "$stages" ] || { echo "no synthesis stages in $stages (synthesize -stages)" >&2; exit 5; }
cp -r "$stages" "$work/in/stages"

# Job, with the libraries of this machine
{
    cat tools/eqcheck.yaml
    printf 'liberty_files: [%s]\n' "$(printf "'%s', " $libs | sed 's/, $//')"
    printf 'threads: %s\n' "$threads"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
