#!/bin/sh
# Writes a run-time copy of the kit's clock gate model under the _L name, because
# the kit ships a Verilog model of the RVT cells only.
set -e
output=$1
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
test -f "$kit"
mkdir -p "$(dirname "$output")"
{
  sed -n '/^primitive altos_latch /,/^endprimitive/{p;/^endprimitive/q}' "$kit"
  # the delayed pins are driven only by the timing checks, which are dropped here
  sed -n '/^module ICGx2_ASAP7_75t_R /,/^endmodule/p' "$kit" \
    | sed '/specify/,/endspecify/d; s/ICGx2_ASAP7_75t_R/ICGx2_ASAP7_75t_L/' \
    | sed 's/^\(\s*wire delayed_ENA.*\)$/\1\n\tassign delayed_ENA = ENA;\n\tassign delayed_SE = SE;\n\tassign delayed_CLK = CLK;/'
} > "$output"
grep -q 'module ICGx2_ASAP7_75t_L' "$output"
