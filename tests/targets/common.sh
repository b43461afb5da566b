# Argument, working folder and failure report shared by the target checks
# The caller sets check to its own name before sourcing this file.

set -uo pipefail

usage() {
  echo "usage: $0 [--broken]" >&2
  exit 2
}

cd "$(dirname "$0")/../.."
variant=final
case ${1:-} in
  "") ;;
  --broken) variant=broken ;;
  *) usage ;;
esac

fail() {
  echo "FAIL $check: $*"
  exit 1
}

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PROJECT_DIR=${PROJECT_DIR:-$PWD}
out=${OUT_DIR:-build/targets/$check}/$variant
