#!/bin/bash
# Four-state power-up simulation of gazelle_fpc in Icarus.
#   checks/four_state/run.sh              the RTL as it stands; exits 1 unless FOUR-STATE PASS
#   checks/four_state/run.sh --negative   broken copies under the output folder; exits 1 unless each fails
# OUT sets the output folder (default build/four_state).
set -u
cd "$(dirname "$0")/../.."

out=${OUT:-build/four_state}
mode=${1:-}
if [ -n "$mode" ] && [ "$mode" != "--negative" ]; then
  echo "usage: $0 [--negative]"
  exit 2
fi

for tool in iverilog vvp python3; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    echo "FOUR-STATE FAIL"
    exit 1
  fi
done

mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
if [ "${#rtl_files[@]}" -eq 0 ]; then
  echo "design.json lists no RTL files"
  echo "FOUR-STATE FAIL"
  exit 1
fi
models=(tb/models/fakeram_256x128.sv tb/models/fakeregfile_64x64.sv tb/models/ICGx1_ASAP7_75t_L.v)

# Compile and run one set of RTL files; prints the bench's verdict line
simulate() {
  local name=$1
  shift
  local folder=$out/$name
  mkdir -p "$folder"
  if ! iverilog -g2012 -gsupported-assertions -s four_state_tb -o "$folder/sim.vvp" \
      "${models[@]}" "$@" checks/four_state/four_state_tb.sv > "$folder/compile.log" 2>&1; then
    cat "$folder/compile.log"
    echo "FOUR-STATE FAIL"
    return
  fi
  vvp -n "$folder/sim.vvp" +cases=tests/cases > "$folder/sim.log" 2>&1
  grep -E "^(ERROR|brick|four-state)" "$folder/sim.log" | head -12
  if grep -q "^FOUR-STATE PASS$" "$folder/sim.log" && ! grep -q "^FOUR-STATE FAIL$" "$folder/sim.log"; then
    echo "FOUR-STATE PASS"
  else
    echo "FOUR-STATE FAIL"
  fi
}

# Copy of the RTL with one file changed by a sed expression, which must change something
broken_copy() {
  local name=$1
  local file=$2
  local expression=$3
  local folder=$out/$name/rtl
  mkdir -p "$folder"
  cp rtl/*.sv "$folder/"
  sed -i "$expression" "$folder/$file"
  if cmp -s "rtl/$file" "$folder/$file"; then
    echo "the sed expression for $name changed nothing in $file" >&2
    return 1
  fi
  local list=()
  for path in "${rtl_files[@]}"; do
    list+=("$folder/$(basename "$path")")
  done
  printf '%s\n' "${list[@]}"
}

if [ -z "$mode" ]; then
  verdict=$(simulate rtl "${rtl_files[@]}" | tee -a /dev/stderr | tail -1)
  [ "$verdict" = "FOUR-STATE PASS" ] && exit 0
  exit 1
fi

# Negative runs: the merge's output valid flop loses its reset, and the lane clock gates lose
# their reset term (design review finding DR4). Each must fail.
status=0
while IFS='|' read -r name file expression; do
  if ! mapfile -t files < <(broken_copy "$name" "$file" "$expression") || [ "${#files[@]}" -eq 0 ]; then
    echo "$name: broken copy not made"
    status=1
    continue
  fi
  verdict=$(simulate "$name" "${files[@]}" | tee -a /dev/stderr | tail -1)
  if [ "$verdict" = "FOUR-STATE FAIL" ]; then
    echo "$name: failed as expected"
  else
    echo "$name: passed, but the broken copy must fail"
    status=1
  fi
done <<'EOF'
merge_valid_reset|gazelle_stream_merge.sv|/head_valid_q <= 1'b0;/d
gate_reset_term|gazelle_lane.sv|s/!rst_n || lane_work/lane_work/; s/ || !rst_n;/;/
EOF

if [ "$status" -eq 0 ]; then
  echo "FOUR-STATE NEGATIVE PASS"
else
  echo "FOUR-STATE NEGATIVE FAIL"
fi
exit "$status"
