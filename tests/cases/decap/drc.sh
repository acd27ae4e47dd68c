#!/bin/sh
# usage: drc.sh GDS RUN_DIR [CORES]
set -e
gds=$(readlink -f "$1")
run_dir=$2
cores=${3:-4}
deck=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
python=${PYTHON_EXE:-python3}

rm -rf "$run_dir"
mkdir -p "$run_dir"

# The deck exits 1 on any violation, so its status is not the verdict. The
# verdict is the count of markers in its report database.
status=0
"$python" "$deck" --path="$gds" --mp="$cores" --disable_extra_rules --run_dir="$run_dir" \
	> "$run_dir/run_drc.log" 2>&1 || status=$?
if ! ls "$run_dir"/*_full.lyrdb > /dev/null 2>&1; then
	echo "drc.sh: no report database from the deck (exit $status), see $run_dir/run_drc.log" >&2
	exit 2
fi

"$python" "$(dirname "$0")/drc_report.py" "$gds" "$run_dir"/*_full.lyrdb
