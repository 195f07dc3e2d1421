#!/bin/sh
# Stands in for make and the sign-off command in the sign-off verdict's test:
# each target passes, fails, prints two keyed results, fails without a word, or
# ends as the sign-off command does with open rows of its own.
case $1 in
  pass) echo "PASS pass: as planned" ;;
  fail) echo "FAIL fail: 3 bits outside"; exit 1 ;;
  ratios) echo "FAIL ratio_high: 17.3% (at most 15%)"; echo "PASS ratio_low: 38.7% (at most 40%)"; exit 1 ;;
  silent) exit 1 ;;
  signoff_open) echo "SIGNOFF OPEN: 1 check fails, every failure is pending" ;;
  *) echo "no target $1"; exit 2 ;;
esac
