#!/bin/sh
# Pin order check on a pin moved into the core

set -u
here=$(cd "$(dirname "$0")" && pwd)
database=$1
work=$2
openroad="openroad -exit -no_init -threads 1"
mkdir -p "$work"

# Move the first signal pin into the middle of the core
echo "pin_order_fault: moving a pin of $database"
INPUT=$database OUTPUT=$work/moved.odb $openroad "$here/move_pin.tcl" > "$work/move_pin.log" 2>&1 \
  || { tail -20 "$work/move_pin.log"; echo "FAIL pin_order_fault: could not write the faulty database"; exit 1; }
grep '^move_pin:' "$work/move_pin.log"

# Expect the check to fail on that pin, and on nothing else
if INPUT=$work/moved.odb OUTPUT=$work/moved_pins.csv $openroad "$here/pin_order.tcl" > "$work/pin_order.log" 2>&1; then
  cat "$work/pin_order.log"
  echo "FAIL pin_order_fault: the pin order passed a pin in the core"
  exit 1
fi
if [ "$(grep -c '^FAIL pin_order: .* lies on no edge' "$work/pin_order.log")" -ne 1 ] || [ -e "$work/moved_pins.csv" ]; then
  cat "$work/pin_order.log"
  echo "FAIL pin_order_fault: the pin order failed for another reason"
  exit 1
fi
sed -n 's/^FAIL pin_order: /pin_order_fault: expected failure: /p' "$work/pin_order.log"
echo "PASS pin_order_fault: the check failed as expected"
