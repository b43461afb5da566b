#!/usr/bin/env bash
# Runs a flow tool in a fixed environment: TOOL ARGS...
#
# OpenROAD's placement follows the process's memory layout, which follows the
# size of its environment and of the paths that it is given and works in: one
# partition placed differently with a 37-byte longer variable, or from a
# checkout with a longer path. The tool therefore starts from / with only the
# flow's own variables, and it sees the checkout through a link whose path
# has the same length for every checkout.
set -euo pipefail

project=$(cd "$PROJECT_DIR" && pwd -P)
link=/tmp/hiiumaa-flow-$(printf %s "$project" | sha1sum | cut -c1-16)
ln -sfn "$project" "$link"

tool=$(command -v "$1")
shift

names=(LEVEL BUILD_DIR PROJECT_DIR FLOW_HOME CORNERS SDC_FILE SHIFT_SDC_FILE PLACE_DENSITY PLACE_PADDING
  PLACED_ODB ROUTED_ODB CTS_ODB CLOCK_DRIVE CLOCK_LEAVES SHIFT_BALANCE PORT_BALANCE SHIFT_HOLD_MARGIN
  HOLD_MARGIN HOLD_ROUNDS ECO_SETUP_MARGIN ECO_HOLD_MARGIN SYNCHRONIZER_MODULES HANDOFF_DIR ODB_FILE
  IMAGE_FILE IMAGE_RESOLUTION QT_QPA_PLATFORM OMP_NUM_THREADS)
settings=(PATH="$(dirname "$tool"):/usr/bin:/bin" TMPDIR=/tmp)
for name in "${names[@]}"; do
  if [[ -v $name ]]; then
    settings+=("$name=${!name//$project/$link}")
  fi
done

arguments=()
for argument in "$@"; do
  arguments+=("${argument//$project/$link}")
done

cd /
exec env -i "${settings[@]}" "$tool" "${arguments[@]}"
