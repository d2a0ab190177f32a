#!/bin/sh
# Notes for the hand-off views

set -eu
cd "$VIEWS"

cat <<EOF
CUESTA-JTA hand-off views, run $VIEWS_RUN

Written by make views (flow/views.mk) from the routed database of run $VIEWS_RUN.

File                         Content
cuesta_jta.gds               the final stream, as the flow wrote it
cuesta_jta.lef               abstract: outline, signal pins, VDD and VSS straps on TopMetal1, every layer
                             up to TopMetal1 blocked over the outline
cuesta_jta.v                 final netlist without supplies and without physical-only cells
cuesta_jta_pg.v              final netlist with VDD and VSS on every cell, fill cells included
cuesta_jta_nominal.spef      parasitics from the platform's OpenRCX rules (one extraction corner, read at
                             both timing corners)
cuesta_jta_MODE.sdc          the mode's constraints as signed off, with the sourced files in place
cuesta_jta_MODE_CORNER.lib   timing model of the mode at the corner, one corner loaded a session
reports/                     flat port reports, the pin list and the model checks

Modes: $VIEW_MODES. Corners: $VIEW_CORNERS (slow 1p08V 125C, fast 1p32V -40C).

ESTIMATES: every *_fast.lib. The SRAM has no view at -40 C, so its fast_1p32V_m55C view stands in
beside the cells' fast_1p32V_m40C view, and the SRAM paths in these models are 15 C colder than the cells.

The models were written from SDCs without set_driving_cell. They hold no OCV derate and no clock
uncertainty: apply your own at the top. Each model gives one clock-to-output value for setup and hold (the
latest), so a top's hold check on the block's outputs is optimistic by the gap that reports/check_*.rpt
states. The set_max_delay bounds of the resets become setup arcs that count the clock latency, and paths
that end on core_clk have no arc.

Model checks (reports/check_MODE_CORNER.rpt):
EOF
for mode in $VIEW_MODES; do
  for corner in $VIEW_CORNERS; do
    report=reports/check_${mode}_${corner}.rpt
    if [ -f "$report" ]; then
      printf '  %-8s %-5s %s\n' "$mode" "$corner" "$(grep -h 'RESULT' "$report" | sed 's/VIEWS CHECK //')"
    else
      printf '  %-8s %-5s %s\n' "$mode" "$corner" "not run"
    fi
  done
done

echo
echo "Files:"
ls -l cuesta_jta* | awk '{ printf "  %-32s %12d bytes\n", $NF, $5 }'
