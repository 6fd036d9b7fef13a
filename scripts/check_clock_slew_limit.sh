#!/usr/bin/env bash
# Clock-path slew limit in the constraints
set -u

folder=${1:-constraints}

# Collect the constraints files
mapfile -t files < <(find "$folder" -name '*.sdc' | sort)
if [ ${#files[@]} -eq 0 ]; then
  echo "check_clock_slew_limit: FAIL, no constraints file in $folder"
  exit 1
fi
echo "check_clock_slew_limit: reading ${#files[@]} files in $folder"

# Join continued lines and drop comments before searching, so a command split over lines is seen
found=0
for file in "${files[@]}"; do
  lines=$(sed -e ':join' -e '/\\$/{N; s/\\\n//; b join}' "$file" | sed 's/#.*//' \
    | grep -n -E 'set_max_transition.*-clock_path')
  if [ -n "$lines" ]; then
    echo "$lines" | sed "s|^|$file:|"
    found=1
  fi
done

# The clock-tree slew check is written only for constraints that limit clock-path slew
if [ $found -ne 0 ]; then
  echo "check_clock_slew_limit: FAIL, the constraints limit clock-path slew, and no clock-tree slew check is written"
  exit 1
fi
echo "check_clock_slew_limit: no clock-path slew limit, so the clock-tree slew check does not apply"
echo "check_clock_slew_limit: PASS"
