#!/bin/sh
# Protocol models: each passes on the design's rules and fails with the
# expected message on each rule of the first plan. Needs the rumur package.
set -u
out=${1:-build/model}
mkdir -p "$out"
fails=0
runs=0
detect=stuck
limit=300

# run NAME MODEL EXPECT [SED-EXPRESSION ..]: EXPECT is "pass" or a message
run() {
  name=$1
  model=$2
  expect=$3
  shift 3
  runs=$((runs + 1))
  cp "model/$model.m" "$out/$name.m"
  for edit in "$@"; do
    sed -i -e "$edit" "$out/$name.m"
  done
  rumur --threads 8 --deadlock-detection "$detect" --output "$out/$name.c" "$out/$name.m" > "$out/$name.build.log" 2>&1 &&
    cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >> "$out/$name.build.log" 2>&1 || {
      echo "FAIL $name: the model does not build"
      fails=$((fails + 1))
      return
    }
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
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
# Two probes in order, without the liveness property: its proof at this
# size takes about an hour, against four minutes for the states.
limit=900
run messages_two_probes release_messages pass \
  's/^  PROBES *: 1;/  PROBES : 2;/' '/^liveness "every probe taken leaves"/,/;$/d'
limit=300
run messages_d4 release_messages "deadlock" \
  's/^  OLD_TABLE *: false;/  OLD_TABLE : true;/'
run messages_d5 release_messages "a fabric credit with no flush in flight" \
  's/^  OLD_RESET *: false;/  OLD_RESET : true;/'

# strict probe order: the first plan's rules (E1) and faults planted in the
# design's lookup and in the fabric
strict_fails="a strict probe leaves ahead of a flush of another group"
run messages_e1_write release_messages "$strict_fails" \
  's/^  OLD_SWITCH *: false;/  OLD_SWITCH : true;/'
run messages_e1_reset release_messages "$strict_fails" \
  's/^  OLD_SWITCH *: false;/  OLD_SWITCH : true;/' 's/^  changes < CHANGES & v != strict$/  false/'
run messages_e1_exit release_messages "$strict_fails" \
  's/^  OLD_EXIT *: false;/  OLD_EXIT : true;/'
run messages_group_lookup release_messages "$strict_fails" \
  's/^  GROUP_LOOKUP *: false;/  GROUP_LOOKUP : true;/'
run messages_no_wait release_messages "a probe leaves ahead of a flush of its group" \
  's/probe\[p\].wait_on := busy\[g\];/probe[p].wait_on := false;/'
run messages_next_seq release_messages "deadlock" \
  's/(enq_seq + SEQ - 1) % SEQ;/enq_seq;/'

# The deadlock check stops at the first stuck state, ahead of the liveness
# check, so it is off here to see the liveness property fail by itself.
detect=off
run messages_hold_credits release_messages 'liveness property "every probe taken leaves" violated' \
  's/^  HOLD_CREDITS *: false;/  HOLD_CREDITS : true;/'
detect=stuck

passed=$((runs - fails))
echo "$passed passed, $fails failed"
[ $fails -eq 0 ]
