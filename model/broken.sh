#!/bin/bash
# Broken copies of the Murphi models, each of which must fail its check

set -u -o pipefail

build=${1:-../build/model}
threads=${THREADS:-2}
time_limit=${TIME_LIMIT:-300}
mkdir -p "$build"
failures=0

# variant NAME MODEL REVISION SED_SCRIPT EXPECTED_MESSAGE
variant() {
  local name=$1 model=$2 revision=$3 edit=$4 expected=$5
  local copy=$build/broken_$name

  sed -e "$edit" "$model.m" > "$copy.m"
  if cmp -s "$model.m" "$copy.m"; then
    echo "FAIL $name: the edit does not apply to $model.m"
    failures=$((failures + 1))
    return
  fi
  if [ -n "$revision" ]; then
    sed -i "s/^  REVISION: .*;/  REVISION: $revision;/" "$copy.m"
  fi

  # The whole state space is searched and every error counted, because a
  # shorter fault of the same copy can otherwise hide the expected one.
  rumur --threads "$threads" --deadlock-detection stuck --max-errors 100000000 \
    --counterexample-trace off --output "$copy.c" "$copy.m" > /dev/null &&
    cc -O2 -mcx16 -o "$copy" "$copy.c" -lpthread || {
    echo "FAIL $name: does not build"
    failures=$((failures + 1))
    return
  }
  timeout "$time_limit" "$copy" > "$copy.log" 2>&1

  local count
  count=$(grep -c -- "$expected" "$copy.log")
  if [ "$count" -gt 0 ]; then
    echo "ok   $name: \"$expected\" reported $count times"
  else
    echo "FAIL $name: \"$expected\" not reported, see $copy.log"
    failures=$((failures + 1))
  fi
}

# step protocol
variant import_at_step messages "" \
  's/^  IMPORT_AT_STEP: false;/  IMPORT_AT_STEP: true;/' \
  "stream-out sends an arrival of this step"
variant export_frees_slot messages "" \
  's/^  EXPORT_FREES_SLOT: false;/  EXPORT_FREES_SLOT: true;/' \
  "lookup misses an atom the term names"
variant step_without_marker messages "" \
  's/^  STEP_WITHOUT_MARKER: false;/  STEP_WITHOUT_MARKER: true;/' \
  "term reads positions of another step than its list"
variant end_without_done messages "" \
  's/^  END_WITHOUT_DONE: false;/  END_WITHOUT_DONE: true;/' \
  "step ends before an arrival of this step"
variant step_after_end_dropped messages "" \
  's/^  STEP_AFTER_END_DROPPED: false;/  STEP_AFTER_END_DROPPED: true;/' \
  "deadlock"
variant done_before_last_writeback messages "" \
  '/^rule "send DONE"/,/^==>/s/ & !streamed_out()//' \
  "export after DONE"
variant early_drain messages "" \
  '/^function all_granted/,/^end;/s/^  if !term_busy then/  if true then/' \
  "term mixes positions of two steps"
variant no_directory_wait messages "" \
  '/^rule "step done"/,/^==>/{/^  & dq_count = 0$/d}' \
  "lookup misses an atom the term names"
variant arrival_ignores_free_map messages "" \
  's/import.kind = K_ARRIVAL & free\[s\] & import_open()/import.kind = K_ARRIVAL \& import_open()/' \
  "no slot held by two atoms"
variant arrival_without_insert messages "" \
  '/^  rule "process arrival"/,/^  end;/{/push_dir(INSERT, id, s);/d}' \
  "one owner per atom"
variant stream_out_waits_for_end messages "" \
  's/rehome = R_STREAM & walk < SLOTS/rehome = R_STREAM \& end_seen \& walk < SLOTS/' \
  "deadlock"

# bank pipeline
variant delete_keeps_window bank_pipeline BASE \
  '/^    case 2:/,/^    case 3:/{/^      cancel_window(atom);$/d}' \
  "resolved window entry matches the directory"
variant grant_over_pending_write bank_pipeline BASE \
  's/return REVISION = FORWARD | newest_match/return true | newest_match/' \
  "gather returns other than the newest accepted write"
variant forward_without_id_compare bank_pipeline FORWARD \
  's/r.captured_ok := wq\[match\].word.valid & wq\[match\].id = r.id;/r.captured_ok := memory[r.slot].valid \& memory[r.slot].id = r.id;/' \
  "ID check differs from the newest accepted write"
variant forward_read_at_select bank_pipeline FORWARD \
  's/gather\[g\].data := gather\[g\].captured;/gather[g].data := newest_match(gather[g].slot) = WQ_DEPTH ? memory[gather[g].slot] : wq[newest_match(gather[g].slot)].word;/' \
  "gather returns other than the newest accepted write"

[ "$failures" -eq 0 ]
