#!/bin/bash
# Compare two builds of the flow stage by stage: databases as bytes, then as DEF written by OpenROAD,
# and the stage reports that carry figures. Usage: scripts/compare_builds.sh FLOW_DIR_A FLOW_DIR_B OUT
# Writes OUT/compare.tsv (stage, bytes, DEF), then the final SPEF without its DATE line, the final netlist,
# the GDS with the time stamps of its library and structure records left out, and every file of reports/;
# exits 1 if a database or final file is missing in either build.
set -euo pipefail
a=$1; b=$2; out=$3
mkdir -p "$out"
stages="2_1_floorplan 2_2_scan_replace 2_3_macro_place 2_4_pin_place 2_5_power_grid 3_3_place_gp
3_4_scan_stitch 3_5_place_dp 4_1_cts 4_2_cts_repair 5_1_grt 5_2_route 5_3_reroute 5_4_hold_eco 5_5_setup_eco final"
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
# Final files and reports
same_or_differ() { if "$@"; then echo same; else echo differ; fi; }
for file in final.spef final.v final.gds; do
  if [ ! -f "$a/$file" ] || [ ! -f "$b/$file" ]; then
    printf "%s\tmissing\n" "$file" >> "$out/compare.tsv"; status=1; continue
  fi
  case $file in
    *.spef) result=$(same_or_differ cmp -s <(grep -v '^\*DATE' "$a/$file") <(grep -v '^\*DATE' "$b/$file")) ;;
    *.gds)
      if digest_a=$(python3 "$(dirname "$0")/gds_digest.py" "$a/$file") && \
         digest_b=$(python3 "$(dirname "$0")/gds_digest.py" "$b/$file"); then
        result=$(same_or_differ test "$digest_a" = "$digest_b")
      else
        result=unreadable; status=1
      fi ;;
    *) result=$(same_or_differ cmp -s "$a/$file" "$b/$file") ;;
  esac
  printf "%s\t%s\n" "$file" "$result" >> "$out/compare.tsv"
done
for file in "$a"/reports/*; do
  name=reports/$(basename "$file")
  if [ ! -f "$b/$name" ]; then
    printf "%s\tonly in the first build\n" "$name" >> "$out/compare.tsv"; continue
  fi
  case $name in
    *.spef) result=$(same_or_differ cmp -s <(grep -v '^\*DATE' "$file") <(grep -v '^\*DATE' "$b/$name")) ;;
    *) result=$(same_or_differ cmp -s "$file" "$b/$name") ;;
  esac
  printf "%s\t%s\n" "$name" "$result" >> "$out/compare.tsv"
done
cat "$out/compare.tsv"
exit $status
