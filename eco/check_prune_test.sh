#!/bin/sh
# eco/check_prune_test.sh BASE.def REVISION.def FOLDER: bad inputs for eco/check_prune.py
base="$1"
revision="$2"
folder="$3"
rm -rf "$folder"
mkdir -p "$folder"

# $1 name, $2 what the failure must say, $3 the edit (an awk program)
bad_input() {
  awk "$3" "$revision" > "$folder/$1.def"
  if python3 eco/check_prune.py "$base" "$folder/$1.def" > "$folder/$1.log" 2>&1; then
    echo "FAIL: $1 passed"
    exit 1
  fi
  grep -q "$2" "$folder/$1.log" || { cat "$folder/$1.log"; echo "FAIL: $1 failed for another reason"; exit 1; }
  echo "PASS: $1 fails ($(grep -m1 FAIL "$folder/$1.log"))"
}

python3 eco/check_prune.py "$base" "$revision" > "$folder/clean.log" 2>&1 || { cat "$folder/clean.log"; echo "FAIL: the clean input fails"; exit 1; }

# one gate and one flop over the limits
gates=$(sed -n 's/^gates added: \([0-9]*\).*flops added: \([0-9]*\).*/\1/p' "$folder/clean.log")
flops=$(sed -n 's/^gates added: \([0-9]*\).*flops added: \([0-9]*\).*/\2/p' "$folder/clean.log")
bad_input too_many_flops "flops added" \
  "{ print } /^COMPONENTS / { for (i = 0; i < $((9 - flops)); i++) printf \"    - bad_flop_%d SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;\\n\", i }"
bad_input too_many_gates "gates added" \
  "{ print } /^COMPONENTS / { for (i = 0; i < $((151 - gates)); i++) printf \"    - bad_gate_%d INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;\\n\", i }"
bad_input grid "SPECIALNETS differ" \
  '/^SPECIALNETS / { print; getline; next } { print }'
