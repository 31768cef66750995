#!/usr/bin/env bash
# ------------------------------------------------------------------
# handoff_files.sh: signed-off views copied into the hand-off folder
# ------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:?usage: $0 HANDOFF_DIR}
for name in HANDOFF_SLICE_DIR HANDOFF_TOP_DIR HANDOFF_SIGNOFF_SLICE HANDOFF_SIGNOFF_TOP; do
    if [[ -z ${!name:-} ]]; then
        echo "FAIL hand-off: $name is not set"
        exit 1
    fi
done
slice=$HANDOFF_SLICE_DIR
top=$HANDOFF_TOP_DIR
signoff_slice=$HANDOFF_SIGNOFF_SLICE
signoff_top=$HANDOFF_SIGNOFF_TOP

mkdir -p "$out"
sources=$out/.sources
: > "$sources"
status=0

# take DEST SOURCE: one file, listed with its source for the manifest
take() {
    if [[ ! -s $2 ]]; then
        echo "FAIL hand-off: $2 is missing or empty (for $1)"
        status=1
        return
    fi
    mkdir -p "$(dirname "$out/$1")"
    cp "$2" "$out/$1"
    printf '%s\t%s\n' "$1" "$2" >> "$sources"
}

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

# Sign-off reads the DEF, and the hand-off takes the database and the
# netlist beside it, which the finish stage writes just before and just
# after the DEF
for folder in "$slice" "$top"; do
    if [[ $folder/final.odb -nt $folder/final.def || $folder/final.def -nt $folder/final.v ]]; then
        echo "FAIL hand-off: final.odb, final.def and final.v in $folder are not from one finish run"
        status=1
    fi
done

# The top's GDS holds the slices' drawn layout, merged in at GDS time
take gds/tisza_rbl.gds "$top/final.gds"
take gds/rbl_slice.gds "$slice/final.gds"
take lef/rbl_slice.lef "$top/slice/rbl_slice.lef"

# ------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------

take lib/tisza_rbl.lib    "$top/views/tisza_rbl.lib"
take lib/tisza_rbl_tt.lib "$top/views/tisza_rbl_tt.lib"
take lib/tisza_rbl_ff.lib "$top/views/tisza_rbl_ff.lib"

# The slice's views are the top's own copies, which its layout and
# sign-off read. They must still equal the slice's current views.
for view in rbl_slice.lef rbl_slice.lib rbl_slice_tt.lib rbl_slice_ff.lib; do
    if ! cmp -s "$top/slice/$view" "$slice/abstract/$view"; then
        echo "FAIL hand-off: $top/slice/$view differs from $slice/abstract/$view (the slice changed after the top's layout)"
        status=1
    fi
done
take lib/rbl_slice.lib    "$top/slice/rbl_slice.lib"
take lib/rbl_slice_tt.lib "$top/slice/rbl_slice_tt.lib"
take lib/rbl_slice_ff.lib "$top/slice/rbl_slice_ff.lib"

# ------------------------------------------------------------------
# Netlists, parasitics and scan chains
# ------------------------------------------------------------------

# The finish stage writes final.v after scan stitching and after any
# change made behind the router
take netlist/tisza_rbl.v "$top/final.v"
take netlist/rbl_slice.v "$slice/final.v"
for corner in SS TT FF; do
    take "spef/tisza_rbl_$corner.spef" "$signoff_top/parasitics/$corner.spef"
    take "spef/rbl_slice_$corner.spef" "$signoff_slice/parasitics/$corner.spef"
done
take scan/tisza_rbl_chains.txt "$top/scan_chains.txt"
take scan/rbl_slice_chains.txt "$slice/scan_chains.txt"

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# The power intent is written for the routed netlist by make handoff-upf
for file in top.sdc top_func_on.sdc top_func_off.sdc top_shift.sdc; do
    take "sdc/source/$file" "constraints/$file"
done

if ((status != 0)); then
    echo "FAIL hand-off: inputs missing or inconsistent, see above"
    exit 1
fi
echo "hand-off: $(wc -l < "$sources") files taken into $out"
