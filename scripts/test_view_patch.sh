#!/bin/bash
# ============================================================================
# test_view_patch.sh : flow/cluster/view_patch.py on a small view
# ============================================================================
# A two-pin Liberty in the form that write_timing_model gives is patched once
# with a complete measurement, which must pass and change the values, and
# then with inputs that must each fail: an unknown pin, a missing output
# shift, a missing check margin and an unparsed line.
set -u
patch="python3 $(dirname "$0")/../flow/cluster/view_patch.py"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

cat > "$work/view.lib" <<'LIB'
library (small) {
  cell ("small") {
    pin("d") {
      direction : input;
      capacitance : 0.8;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("10.00000");
        }
        fall_constraint(scalar) {
          values("11.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-20.00000");
        }
        fall_constraint(scalar) {
          values("-21.00000");
        }
      }
    }
    pin("q") {
      direction : output;
      capacitance : 0.2;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.0, 2.0");
          values("100.00000,110.00000");
        }
        rise_transition(template_1) {
          index_1("1.0, 2.0");
          values("5.00000,9.00000");
        }
        cell_fall(template_1) {
          index_1("1.0, 2.0");
          values("101.00000,111.00000");
        }
      }
    }
  }
}
LIB

printf 'input\td\tsetup\trise\t-15.5\ninput\td\tsetup\tfall\t-16.5\ninput\td\thold\trise\t12.5\ninput\td\thold\tfall\t13.5\noutput\tq\trise\t-4.0\noutput\tq\tfall\t-6.0\n' > "$work/good.tsv"

status=0
cp "$work/view.lib" "$work/good.lib"
if $patch "$work/good.lib" "$work/good.tsv" > "$work/good.out" 2>&1 \
   && grep -q 'values("96.00000,106.00000")' "$work/good.lib" \
   && grep -q 'values("95.00000,105.00000")' "$work/good.lib" \
   && grep -q 'values("5.00000,9.00000")' "$work/good.lib" \
   && grep -q 'values("12.50000")' "$work/good.lib" \
   && grep -q 'values("-16.50000")' "$work/good.lib"; then
  echo "PASS view_patch: a complete measurement is written"
else
  echo "FAIL view_patch: a complete measurement was not written as expected"
  cat "$work/good.out"
  status=1
fi

bad() {
  local label=$1 tsv=$2
  cp "$work/view.lib" "$work/bad.lib"
  if $patch "$work/bad.lib" "$tsv" > "$work/bad.out" 2>&1; then
    echo "FAIL view_patch: $label was accepted"
    status=1
  else
    echo "PASS view_patch: $label fails ($(tail -n 1 "$work/bad.out"))"
  fi
}
{ cat "$work/good.tsv"; printf 'output\tnot_a_pin\trise\t1.0\n'; } > "$work/unknown.tsv"
bad "an unknown pin" "$work/unknown.tsv"
grep -v -P '^output\tq\tfall' "$work/good.tsv" > "$work/no_shift.tsv"
bad "a missing output shift" "$work/no_shift.tsv"
grep -v -P '^input\td\thold\trise' "$work/good.tsv" > "$work/no_margin.tsv"
bad "a missing check margin" "$work/no_margin.tsv"
{ cat "$work/good.tsv"; printf 'input\td\tsetup\trise\tnot_a_number\n'; } > "$work/unparsed.tsv"
bad "an unparsed line" "$work/unparsed.tsv"
exit $status
