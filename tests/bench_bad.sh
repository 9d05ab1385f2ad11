#!/bin/bash
# Runs the bench on each deliberately bad design or stimulus in tests/cases/checks/bench/ and passes
# only if every one fails with the line that its patch names after "Expect:".
#
# Each patch gets a copy of the working tree's files under build/bench_bad/NAME. The bench's patched
# copy is built there first (make bench-source), so a patch can target the RTL in rtl/ or the built
# bench in build/bench/tb/. signoff then runs its design and bench checks in the copy. A patch that
# does not apply, a missing Expect line, a run that passes, or a failure with another message
# fails this.
#
# usage: tests/bench_bad.sh [JOBS [FOLDER OF PATCHES]]
set -u
jobs=${1:-4}
directory=${2:-tests/cases/checks/bench}
top=$(git rev-parse --show-toplevel) || { echo "FAIL bench-bad: not in a git checkout"; exit 1; }
cd "$top"
out=build/bench_bad
failed=""
patches=("$directory"/*.patch)
if [ ! -e "${patches[0]}" ]; then
  echo "FAIL bench-bad: no patch in $directory"
  exit 1
fi
command -v signoff > /dev/null || { echo "FAIL bench-bad: signoff is not on the PATH"; exit 1; }

for patch in "${patches[@]}"; do
  name=$(basename "$patch" .patch)
  work=$out/$name
  expect=$(sed -n 's/^Expect: //p' "$patch" | head -n 1)
  if [ -z "$expect" ]; then
    echo "FAIL bench-bad: $patch has no Expect line"; failed="$failed $name"; continue
  fi
  rm -rf "$work"
  mkdir -p "$work"

  # files not yet committed are copied too, since the copy must match the working tree
  git ls-files -z --cached --others --exclude-standard |
    while IFS= read -r -d '' file; do [ -e "$file" ] && printf '%s\0' "$file"; done |
    xargs -0 cp --parents -t "$work"

  if ! make --no-print-directory -C "$work" bench-source > "$work.source.log" 2>&1; then
    echo "FAIL bench-bad: the bench copy was not built for $name, see $work.source.log"
    failed="$failed $name"; continue
  fi
  if ! patch -d "$work" -p1 --quiet --no-backup-if-mismatch < "$patch" > "$work.patch.log" 2>&1; then
    echo "FAIL bench-bad: $patch does not apply, see $work.patch.log"; failed="$failed $name"; continue
  fi

  status=0
  (cd "$work" && timeout 1800 signoff run signoff/trap_engine.toml --only design,bench \
     --out build/signoff/bench -j "$jobs") > "$work.log" 2>&1 || status=$?
  if [ $status -ne 0 ] && grep -qF "$expect" "$work.log" && grep -q "^FAIL  bench" "$work.log"; then
    echo "$name: bench failed as expected: $(grep -m 1 -oF "$expect" "$work.log")"
  else
    echo "FAIL bench-bad: $name exit status $status without '$expect', see $work.log"
    failed="$failed $name"
  fi
done

if [ -n "$failed" ]; then
  echo "FAIL bench-bad:$failed"
  exit 1
fi
echo "PASS bench-bad: the bench failed on every bad design and stimulus"
