#!/usr/bin/env bash
# Tools for CI: Debian packages by apt, the EDA tools of the machine image by check.
set -eu

packages="make patch python3 time"
missing=""
for package in $packages; do
  dpkg -s "$package" > /dev/null 2>&1 || missing="$missing $package"
done
if [ -n "$missing" ]; then
  apt-get update
  apt-get install -y --no-install-recommends $missing
fi

# The EDA tools come with the machine image, not from a registry.
status=0
for tool in signoff yosys openroad verilator iverilog vvp; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    status=1
  fi
done
[ -d "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" ] || { echo "missing ASAP7 platform"; status=1; }
exit $status
