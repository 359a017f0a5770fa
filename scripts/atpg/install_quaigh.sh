#!/usr/bin/env bash
# Install the pinned quaigh into the build folder

set -uo pipefail
root=${1:?tools folder}
version=${2:?version}
cargo=${CARGO:-cargo}
jobs=${ATPG_JOBS:-4}

if [ -x "$root/bin/quaigh" ] && [ "$("$root/bin/quaigh" --version 2>/dev/null)" = "quaigh $version" ]; then
  echo "atpg-tools: quaigh $version is in $root"
  exit 0
fi

# Keep cargo's registry cache inside the build folder, so that no home folder is needed
command -v "$cargo" >/dev/null || { echo "atpg-tools: FAIL $cargo is not installed"; exit 1; }
mkdir -p "$root" || exit 1
export CARGO_HOME=$root/cargo_home
echo "atpg-tools: installing quaigh $version with $("$cargo" --version) into $root"
start=$(date +%s)
if ! "$cargo" install quaigh --version "$version" --locked --root "$root" --jobs "$jobs" > "$root/install.log" 2>&1; then
  tail -20 "$root/install.log"
  echo "atpg-tools: FAIL cargo install quaigh $version, see $root/install.log"
  exit 1
fi
[ "$("$root/bin/quaigh" --version)" = "quaigh $version" ] || { echo "atpg-tools: FAIL installed quaigh is not $version"; exit 1; }
echo "atpg-tools: quaigh $version installed in $(( $(date +%s) - start )) s"
