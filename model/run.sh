#!/bin/sh
# Protocol models: each passes on the design's rules and fails with the
# expected message on each rule of the first plan. Needs the rumur package.
set -u
out=${1:-build/model}
mkdir -p "$out"
fails=0

# run NAME MODEL EXPECT [SED-EXPRESSION ..]: EXPECT is "pass" or a message
run() {
  name=$1
  model=$2
  expect=$3
  shift 3
  cp "model/$model.m" "$out/$name.m"
  for edit in "$@"; do
    sed -i -e "$edit" "$out/$name.m"
  done
  rumur --threads 8 --deadlock-detection stuck --output "$out/$name.c" "$out/$name.m" > "$out/$name.build.log" 2>&1 &&
    cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >> "$out/$name.build.log" 2>&1 || {
      echo "FAIL $name: the model does not build"
      fails=$((fails + 1))
      return
    }
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
      echo "pass $name: $(grep -E 'states,' "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//')"
    else
      echo "FAIL $name: expected no error (exit $status)"
      fails=$((fails + 1))
    fi
  elif grep -q "$expect" "$out/$name.log"; then
    echo "pass $name: fails as expected, '$expect'"
  else
    echo "FAIL $name: expected '$expect' (exit $status)"
    fails=$((fails + 1))
  fi
}

# the D1 variant needs no epochs, and is checked faster with one
run pipeline tile_pipeline pass
run pipeline_d1 tile_pipeline "not complete within one pass" \
  's/^  OLD_PASS *: false;/  OLD_PASS : true;/' 's/^  EPOCHS *: 2;/  EPOCHS : 1;/'
run pipeline_d2 tile_pipeline "acknowledgement to an entry whose count is zero" \
  's/^  OLD_REPLAY *: false;/  OLD_REPLAY : true;/'
run pipeline_d3 tile_pipeline "a match is booked to a slot that another release now holds" \
  's/^  OLD_BOOK *: false;/  OLD_BOOK : true;/'
run messages release_messages pass
run messages_d4 release_messages "deadlock" \
  's/^  OLD_TABLE *: false;/  OLD_TABLE : true;/'
run messages_d5 release_messages "a fabric credit with no flush in flight" \
  's/^  OLD_RESET *: false;/  OLD_RESET : true;/'

passed=$((7 - fails))
echo "$passed passed, $fails failed"
[ $fails -eq 0 ]
