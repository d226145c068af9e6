#!/usr/bin/env bash
# Pin order check on a LEF with two pins swapped

# Swap the geometry of res_data[3] and res_data[4] in a copy of the delivered LEF, and
# expect the check to pass on the LEF and fail on the copy.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
lef=${1:-$root/build/views/nakara_cir.lef}
order=$root/flow/pin_order.cfg
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

if [ ! -f "$lef" ]; then
  echo "check_pin_order_test: missing $lef"
  exit 1
fi

# Swap the two pins' names, which swaps their places
echo "check_pin_order_test: swapping res_data[3] and res_data[4] in a copy of $(basename "$lef")"
sed -e 's/res_data\\\?\[3\\\?\]/SWAP_PIN/g' -e 's/res_data\(\\\?\)\[4\(\\\?\)\]/res_data\1[3\2]/g' \
  -e 's/SWAP_PIN/res_data[4]/g' "$lef" > "$work/swapped.lef"
if cmp -s "$lef" "$work/swapped.lef"; then
  echo "check_pin_order_test: the swap changed nothing"
  exit 1
fi

# Run the check on both
status=0
if python3 "$root/scripts/check_pin_order.py" "$lef" "$order" > "$work/good.log"; then
  echo "check_pin_order_test: PASS the delivered LEF passes"
else
  echo "check_pin_order_test: FAIL the delivered LEF fails"
  tail -5 "$work/good.log"
  status=1
fi
if python3 "$root/scripts/check_pin_order.py" "$work/swapped.lef" "$order" > "$work/swapped.log"; then
  echo "check_pin_order_test: FAIL the swapped LEF passes"
  status=1
else
  echo "check_pin_order_test: PASS the swapped LEF fails:"
  grep -A2 "FAIL" "$work/swapped.log" | head -4
fi
exit $status
