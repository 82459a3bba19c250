#!/bin/sh
# the release 1.2 checks on small inputs: each passing case must pass and each damaged one must fail
cd "$(dirname "$0")/../.."
here=tests/vt
failed=0
mkdir -p build/checks

expect() {
  outcome=$1
  shift
  if "$@" > /dev/null 2>&1; then result=pass; else result=fail; fi
  if [ "$result" = "$outcome" ]; then
    echo "ok    $outcome: $*"
  else
    echo "WRONG $result, expected $outcome: $*"
    failed=1
  fi
}

expect pass python3 scripts/vt_unchanged.py $here/before.def $here/after.def
expect fail python3 scripts/vt_unchanged.py $here/before.def $here/lowered.def
expect fail python3 scripts/vt_unchanged.py $here/before.def $here/resized.def
python3 scripts/vt_unchanged.py --plant move $here/after.def > build/checks/vt_tiny_moved.def
expect fail python3 scripts/vt_unchanged.py $here/before.def build/checks/vt_tiny_moved.def
python3 scripts/vt_unchanged.py --plant wire $here/after.def > build/checks/vt_tiny_rewired.def
expect fail python3 scripts/vt_unchanged.py $here/before.def build/checks/vt_tiny_rewired.def

expect pass python3 scripts/vt_floors.py --settings $here/settings.tcl --setup $here/start_setup.txt $here/end_setup.txt
expect fail python3 scripts/vt_floors.py --settings $here/settings.tcl --setup $here/start_setup.txt $here/end_setup_under.txt
expect fail python3 scripts/vt_floors.py --settings $here/settings.tcl --setup $here/start_setup.txt $here/end_setup_cut.txt

expect pass python3 scripts/cell_leakage.py --release 1.0 $here/before_TT.tsv $here/before_SS.tsv \
  --release 1.2 $here/after_TT.tsv $here/after_SS.tsv --slvt-max 3.0
expect fail python3 scripts/cell_leakage.py --release 1.0 $here/before_TT.tsv $here/before_SS.tsv \
  --release 1.2 $here/after_TT_gap.tsv $here/after_SS.tsv
expect fail python3 scripts/cell_leakage.py --release 1.0 $here/after_TT.tsv $here/after_SS.tsv \
  --release 1.2 $here/worse_TT.tsv $here/before_SS.tsv
expect fail python3 scripts/cell_leakage.py --release 1.2 $here/before_TT.tsv $here/before_SS.tsv --slvt-max 3.0

exit $failed
