#!/usr/bin/env bash
# The read-back of the hand-off views, each on a damaged copy of one view:
# every run must fail and name the damage. Needs the views of make views.
set -u -o pipefail

build=${FLOW_BUILD:-build/flow}
views=${VIEWS_DIR:-build/views}
out=$views/faults
mkdir -p "$out"
openroad_run="openroad -no_init -no_splash -threads ${THREADS:-4} -exit"
sta_run="sta -no_init -no_splash -threads ${THREADS:-4} -exit"
missed=0

expect_failure() {
  local name=$1 pattern=$2
  shift 2
  local log=$out/$name.log
  if "$@" > "$log" 2>&1; then
    echo "MISSED $name: the check passed"
    missed=$((missed + 1))
  elif grep -q -E "$pattern" "$log"; then
    echo "CAUGHT $name: $(grep -m1 -E "$pattern" "$log")"
  else
    echo "MISSED $name: failed without '$pattern'"
    missed=$((missed + 1))
  fi
}

# A folder of the good views, in which one file at a time is replaced
timing_views() {
  local folder=$out/$1
  rm -rf "$folder"
  mkdir -p "$folder"
  for view in "$views"/elara_mc.v "$views"/elara_mc.spef "$views"/elara_mc.*.sdc "$views"/elara_mc.func.*.lib; do
    ln -s "$(realpath "$view")" "$folder/"
  done
  echo "$folder"
}

# GDS without the label of clk_core
cat > "$out/unlabel.py" <<'PY'
import pya
layout = pya.Layout()
layout.read(gds)
top = layout.top_cells()[0]
for index in layout.layer_indexes():
    for shape in list(top.shapes(index).each()):
        if shape.is_text() and shape.text.string == "clk_core":
            top.shapes(index).erase(shape)
layout.write(out)
PY
klayout -b -r "$out/unlabel.py" -rd gds="$views/elara_mc.gds" -rd out="$out/unlabelled.gds" > "$out/make_unlabelled.log" 2>&1 \
  || { echo "could not make the unlabelled GDS"; exit 1; }
expect_failure gds_unlabelled "^FAIL pins: 1 LEF pins without a label \(\['clk_core'\]\)" \
  klayout -b -r scripts/gds_check.py -rd gds="$out/unlabelled.gds" -rd lef="$views/elara_mc.lef" \
    -rd def_file="$build/final.def" -rd tech="$build/klayout.lyt"

# LEF without the pin fab_cmd_valid and with VDD on M8
awk '/^  PIN fab_cmd_valid$/ { skip = 1 } !skip { print } /^  END fab_cmd_valid$/ { skip = 0 }' "$views/elara_mc.lef" \
  | awk '/^  PIN VDD$/ { vdd = 1 } vdd && /LAYER M9/ { sub(/M9/, "M8") } /^  END VDD$/ { vdd = 0 } { print }' > "$out/damaged.lef"
expect_failure lef_damaged "^FAIL lef/supply: VDD is POWER M8" \
  env VIEWS_DIR="$views" NETLIST=elara_mc.v LEF="$out/damaged.lef" DEF="$build/final.def" $openroad_run scripts/views_check.tcl
if grep -q -E "^FAIL netlist/elara_mc: 0 LEF pins missing .*1 ports not in the LEF \(fab_cmd_valid\)" "$out/lef_damaged.log"; then
  echo "CAUGHT lef_damaged: $(grep -m1 '^FAIL netlist/' "$out/lef_damaged.log")"
else
  echo "MISSED lef_damaged: the netlist was not found to have a port that the LEF lacks"
  missed=$((missed + 1))
fi

# Physical netlist with a port renamed
sed 's/\bfab_cmd_valid\b/fab_cmd_valid_renamed/g' "$views/elara_mc.physical.v" > "$out/renamed.physical.v"
expect_failure netlist_renamed "^FAIL netlist/renamed.physical: 1 LEF pins missing \(fab_cmd_valid\), 1 ports not in the LEF \(fab_cmd_valid_renamed\)" \
  env VIEWS_DIR="$views" NETLIST="$out/renamed.physical.v" DEF="$build/final.def" $openroad_run scripts/views_check.tcl

# SPEF without the parasitics of the clk_core port's net
folder=$(timing_views spef)
rm "$folder/elara_mc.spef"
awk '/^\*D_NET / { skip = ($2 == "*" core) } !skip { print } /^\*END/ { skip = 0 }' \
  core="$(awk '/^\*NAME_MAP/ { map = 1 } map && $2 == "clk_core" { sub(/^\*/, "", $1); print $1; exit }' "$views/elara_mc.spef")" \
  "$views/elara_mc.spef" > "$folder/elara_mc.spef"
expect_failure spef_missing_net "^FAIL spef: [1-9][0-9]* drivers of loaded nets without parasitics" \
  env VIEWS_DIR="$folder" $sta_run scripts/views_check_timing.tcl

# SDC with a constraint on a port that does not exist
folder=$(timing_views sdc)
rm "$folder/elara_mc.func.sdc"
{ cat "$views/elara_mc.func.sdc"; echo 'set_input_delay 100 -clock [get_clocks {clk_core}] [get_ports {fab_cmd_stale}]'; } > "$folder/elara_mc.func.sdc"
expect_failure sdc_stale_name "^FAIL sdc/elara_mc.func.sdc: .*fab_cmd_stale" \
  env VIEWS_DIR="$folder" $sta_run scripts/views_check_timing.tcl

# Liberty model at FF with a setup check of fab_cmd_valid made a hold check
folder=$(timing_views liberty)
rm "$folder/elara_mc.func.FF.lib"
awk '/pin\("fab_cmd_valid"\)/ { pin = 1 } pin && /timing_type : setup_rising/ { sub(/setup_rising/, "hold_rising") } pin && /^    }$/ { pin = 0 } { print }' \
  "$views/elara_mc.func.FF.lib" > "$folder/elara_mc.func.FF.lib"
expect_failure liberty_no_setup "^FAIL liberty/FF: .*fab_cmd_valid" \
  env VIEWS_DIR="$folder" $sta_run scripts/views_check_timing.tcl

if [ $missed -gt 0 ]; then
  echo "VIEW FAULTS: $missed missed"
  exit 1
fi
echo "VIEW FAULTS: all caught"
