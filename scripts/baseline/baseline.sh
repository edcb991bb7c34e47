#!/bin/bash
# Hold and power baseline of a build of fge
# Usage: scripts/baseline/baseline.sh links|post-tree|route|power|all BUILD OUT [SIGNOFF], from the
# repository's root, with BUILD the run's stage folder and SIGNOFF the output folder of its sign-off run

set -euo pipefail
step=$1
build=$(realpath "$2")
out=$3
signoff=${4:-}
scripts=$(dirname "$0")
openroad_run="openroad -no_init -no_splash -exit"
mkdir -p "$out/links" "$out/drift" "$out/logs" "$out/scratch"
out=$(realpath "$out")

# Dump one database's clock paths, scan links and hold buffers
dump_links() {
  echo "Dumping links of $1"
  BASELINE_DB=$build/$1.odb BASELINE_OUT=$out/links/$1.txt \
    $openroad_run "$scripts/scan_links.tcl" > "$out/logs/links_$1.log" 2>&1
}

# Write one state's hold slack table
hold_slack() {
  echo "Hold slack of $2 with $3 parasitics${5:+, constraints read on them}"
  BUILD_DIR=$out/scratch BASELINE_DB=$build/$2.odb BASELINE_PARASITICS=$3 BASELINE_SPEF=${4:-} BASELINE_SDC_AFTER=${5:-0} \
    BASELINE_OUT=$out/drift/$1.tsv $openroad_run "$scripts/hold_slack.tcl" > "$out/logs/$1.log" 2>&1
}

if [[ $step == links || $step == all ]]; then
  for stage in 6_cts 7_repair 8_groute; do
    dump_links $stage
  done
  python3 "$scripts/hold_buffers.py" --before "$out/links/6_cts.txt" --after "$out/links/7_repair.txt" \
    --label 7_repair --report "$out/hold_buffers_7_repair.txt"
  python3 "$scripts/hold_buffers.py" --before "$out/links/7_repair.txt" --after "$out/links/8_groute.txt" \
    --label 8_groute --report "$out/hold_buffers_8_groute.txt"
fi

if [[ $step == post-tree || $step == all ]]; then
  hold_slack a_7_repair_placement 7_repair placement
  hold_slack b_7_repair_global_route 7_repair global_route
  python3 "$scripts/hold_drift.py" --before "$out/drift/a_7_repair_placement.tsv" \
    --after "$out/drift/b_7_repair_global_route.tsv" --label "7_repair, placement estimate to global routes" \
    --band 0 10 --report "$out/drift_a_b.txt"
fi

# Take the route step twice, with the constraints read before the parasitics
# as the global-route repair reads them, and read on them as sign-off does.
# The two differ only in the reference register of the port budgets.
if [[ $step == route || $step == all ]]; then
  spef=$signoff/parasitics/FF.spef
  hold_slack c_8_groute_routes 8_groute stored_routes
  hold_slack d_final_spef_ff final spef "$spef"
  hold_slack c_8_groute_routes_sdc_after 8_groute stored_routes "" 1
  hold_slack d_final_spef_ff_sdc_after final spef "$spef" 1
  for variant in "" _sdc_after; do
    python3 "$scripts/hold_drift.py" --before "$out/drift/c_8_groute_routes$variant.tsv" \
      --after "$out/drift/d_final_spef_ff$variant.tsv" \
      --label "8_groute global routes to final with sign-off's FF extraction${variant:+, constraints read on the parasitics}" \
      --band 5 15 --report "$out/drift_c_d$variant.txt"
  done
fi

if [[ $step == power || $step == all ]]; then
  echo "Power by group from $signoff"
  BASELINE_SIGNOFF=$signoff BASELINE_OUT=$out/power_groups.txt \
    $openroad_run "$scripts/power_groups.tcl" > "$out/logs/power_groups.log" 2>&1
  cat "$out/power_groups.txt"
fi
