#!/bin/bash
# ============================================================================
# eqcheck.sh : equivalence check of a netlist against the RTL or a netlist
# ============================================================================
set -euo pipefail

# eqcheck refuses paths through a link and inputs in its own folder, so it
# runs in the real folder behind build/ with its inputs one folder below.
netlist=$1
work=$(realpath -m "$2")
root=$(pwd)

rm -rf "$work"
mkdir -p "$work/in"

# Scan outputs are tied low in the RTL and in synthesis and stitched in the
# layout, so every side is compared without them.
strip_scan_out() {
    python3 - "$1" "$2" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(');', 1)
head = re.sub(r',\s*scan_out\b|\bscan_out\s*,', '', head, count=1)
body = re.sub(r'^(\s*)output(\s+\[31:0\])?\s+scan_out\s*;', r'\1wire\2 scan_out;', body, count=1, flags=re.M)
open(sys.argv[2], 'w').write(head + ');' + body)
PY
}

# ----------------------------------------------------------------------------
# Golden
# ----------------------------------------------------------------------------
# With GOLDEN_NETLIST set, the golden is that netlist and no hints are given.
# Otherwise it is the RTL reference, with the structure hints of the
# synthesis beside the netlist.
if [ -n "${GOLDEN_NETLIST:-}" ]; then
    strip_scan_out "$GOLDEN_NETLIST" "$work/in/golden.v"
    template=$root/tools/eqcheck_netlist.yaml
    golden_x=free
else
    lib_words=()
    for lib in $STD_LIBS $MACRO_LIBS; do lib_words+=(--lib "$lib"); done
    gatesyn ref --top "$DESIGN" "${lib_words[@]}" --remove-port scan_out \
        --findings "$work/in/findings.txt" -o "$work/in/ref.v" $RTL_FILES

    # Reads of the RTL that leave values open make the reference's x a free choice.
    golden_x=free
    if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
        golden_x=dont_care
    fi

    synth_dir=$(realpath "$(dirname "$netlist")")/synth
    if [ -d "$synth_dir/stages" ]; then
        cp -r "$synth_dir/stages" "$work/in/stages"
    else
        mkdir -p "$work/in/stages"
    fi
    template=$root/tools/eqcheck.yaml
fi

# ----------------------------------------------------------------------------
# Candidate
# ----------------------------------------------------------------------------
strip_scan_out "$netlist" "$work/in/net.v"

# Liberty is read unpacked.
mkdir -p "$work/in/lib"
libs=""
for lib in $STD_LIBS $MACRO_LIBS; do
    name=$(basename "$lib" .gz)
    case "$lib" in
        *.gz) gzip -dc "$lib" > "$work/in/lib/$name" ;;
        *)    cp "$lib" "$work/in/lib/$name" ;;
    esac
    libs="$libs${libs:+, }'in/lib/$name'"
done

sed -e "s|@DESIGN@|$DESIGN|g" -e "s|@LIBS@|$libs|" -e "s|@THREADS@|$THREADS|" \
    -e "s|@GOLDEN_X@|$golden_x|" "$template" | grep -v '^#' > "$work/job.yaml"

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# Only exit 0 is a proof; 2 (no answer) fails as well.
cd "$work"
eqcheck --config job.yaml
