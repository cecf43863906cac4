#!/bin/sh
# usage: mutant.sh BUILD MODEL NAME CONSTANT CORRECT BROKEN SCOPE
# The mutant passes this check only when its verifier reports a violation.
set -u
build=$1 model=$2 name=$3 constant=$4 correct=$5 broken=$6 scope=$7
mutant=$build/${model}_$name

sed "s/^  $constant: $correct;/  $constant: $broken;/" $model.m > $mutant.m
if cmp -s $model.m $mutant.m; then
  echo "$model $name: no line '  $constant: $correct;' in $model.m" >&2
  exit 1
fi

rumur --threads 1 --counterexample-trace full --output $mutant.c $mutant.m || exit 1
cc -O2 -mcx16 -o $mutant $mutant.c -lpthread || exit 1

timeout 300 $mutant > $mutant.log 2>&1
status=$?
if [ $status -ne 1 ] || ! grep -q -E 'error trace for the error|liveness property .* violated' $mutant.log; then
  echo "$model $name: NOT CAUGHT (exit $status), see $mutant.log" >&2
  exit 1
fi

python3 trace_to_case.py $mutant.log --source $mutant.m --model $model --mutant $name \
  --switch $constant=$broken --scope $scope \
  > $build/cases/${model}_$name.txt || exit 1
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .* rules fired.*/\1/p' $mutant.log)
violation=$(sed -n 's/^violation //p' $build/cases/${model}_$name.txt)
echo "$model $name: caught after $states states, $violation"
