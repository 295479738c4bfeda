#!/bin/bash
# build and check the Murphi models; each broken variant must show its counterexample
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$here/../../build/murphi}
limit=300
mkdir -p "$out"
status=0

verify() {
    local name=$1 source=$2 threads=$3
    rumur --deadlock-detection stuck --threads "$threads" "$source" -o "$out/$name.c" || return 2
    cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || return 2
    timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
}

check() {
    local name=$1
    verify "$name" "$here/$name.m" 4
    local result=$?
    if [ $result -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
        echo "PASS $name: $(grep -m1 'states,' "$out/$name.log" | sed 's/^[[:space:]]*//')"
    else
        [ $result -eq 124 ] && echo "time-out after $limit s" >> "$out/$name.log"
        echo "FAIL $name (exit $result), see $out/$name.log"
        status=1
    fi
}

# each variant switch is a constant in the model, so a broken model is the same file with it set
check_broken() {
    local name=$1 constant=$2 message=$3
    local variant=${name}_${constant,,}
    sed "s/^\(  $constant: *\)false;/\1true;/" "$here/$name.m" > "$out/$variant.m"
    if cmp -s "$here/$name.m" "$out/$variant.m"; then
        echo "FAIL $variant: no $constant constant to set"
        status=1
        return
    fi
    verify "$variant" "$out/$variant.m" 1
    local result=$?
    if [ $result -eq 1 ] && grep -q "$message" "$out/$variant.log"; then
        echo "PASS $variant shows: $message ($(grep -c '^Rule' "$out/$variant.log") steps, trace in $out/$variant.log)"
    else
        [ $result -eq 124 ] && echo "time-out after $limit s" >> "$out/$variant.log"
        echo "FAIL $variant (exit $result) did not show: $message"
        status=1
    fi
}

check scrub_order
check credit_loop
check_broken scrub_order BROKEN "scrub write-back overwrites a newer host write"
check_broken scrub_order SHARED_WAIT "write-back granted after its bound"
check_broken credit_loop BROKEN "read issued before the reset returns after it"
exit $status
