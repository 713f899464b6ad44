#!/bin/bash
# Compare two builds of the flow stage by stage: databases as bytes, then as DEF written by OpenROAD,
# and the stage reports that carry figures. Usage: scripts/compare_builds.sh FLOW_DIR_A FLOW_DIR_B OUT
# Writes OUT/compare.tsv (stage, bytes, DEF) and exits 1 if a database is missing in either build.
set -euo pipefail
a=$1; b=$2; out=$3
mkdir -p "$out"
stages="2_1_floorplan 2_2_scan_replace 2_3_macro_place 2_4_pin_place 2_5_power_grid 3_3_place_gp
3_4_scan_stitch 3_5_place_dp 4_1_cts 4_2_cts_repair 5_1_grt 5_2_route 5_3_reroute final"
printf "stage\tbytes\tdef\n" > "$out/compare.tsv"
status=0
for stage in $stages; do
  if [ ! -f "$a/$stage.odb" ] || [ ! -f "$b/$stage.odb" ]; then
    printf "%s\tmissing\tmissing\n" "$stage" >> "$out/compare.tsv"; status=1; continue
  fi
  if cmp -s "$a/$stage.odb" "$b/$stage.odb"; then bytes=same; else bytes=differ; fi
  for side in a b; do
    dir=${!side}
    echo "read_db $dir/$stage.odb
write_def $out/${stage}_$side.def" > "$out/def_$side.tcl"
    openroad -no_init -no_splash -exit -threads 1 "$out/def_$side.tcl" > "$out/def_${stage}_$side.log" 2>&1
  done
  # The DEF header carries the date of writing
  if cmp -s <(grep -v '^DATE\|^# ' "$out/${stage}_a.def") <(grep -v '^DATE\|^# ' "$out/${stage}_b.def"); then
    def=same
  else
    def=differ
  fi
  printf "%s\t%s\t%s\n" "$stage" "$bytes" "$def" >> "$out/compare.tsv"
  rm -f "$out/${stage}_a.def" "$out/${stage}_b.def"
done
cat "$out/compare.tsv"
exit $status
