#!/usr/bin/env bash
# ===========================================================================
# mutant_equiv.sh : equivalence runs of surviving mutants
# ===========================================================================

set -euo pipefail

out_root=$1
shift
runs_file=$1
shift
run_filter=${MUTANT_RUNS:-}
threads=${THREADS:-3}
rtl=($RTL)
units=(scripts/mutants/*_unit.sv)

lib_options=()
lib_list=""
for lib in $LIBS; do
  lib_options+=(--lib "$lib")
  lib_list="$lib_list${lib_list:+, }'$lib'"
done

# The checker refuses paths through links, so every run folder is resolved
mkdir -p "$out_root"
out_root=$(cd "$out_root" && pwd -P)
summary=$out_root/summary.txt
: > "$summary"
status=0

while read -r name top parameters patch clock reset held budget outcome; do
  case $name in ''|'#'*) continue ;; esac
  if [ -n "$run_filter" ] && ! echo " $run_filter " | grep -q " $name "; then
    continue
  fi

  # Design and mutant sources
  run_dir=$out_root/$name
  rm -rf "$run_dir"
  mkdir -p "$run_dir/in" "$run_dir/source"
  cp --parents "${rtl[@]}" "$run_dir/source/"
  patch -s -p1 -d "$run_dir/source" < "scripts/mutants/$patch"
  mutant_rtl=()
  for file in "${rtl[@]}"; do
    mutant_rtl+=("$run_dir/source/$file")
  done

  parameter_options=()
  if [ "$parameters" != "-" ]; then
    for parameter in ${parameters//,/ }; do
      parameter_options+=(-G "$parameter")
    done
  fi

  # The design as reference, the mutant synthesized, since the checker
  # takes word-level cells on the golden side only
  gatesyn ref --top "$top" "${parameter_options[@]}" "${lib_options[@]}" -o "$run_dir/in/design.v" \
    --findings "$run_dir/design.findings" "${rtl[@]}" "${units[@]}" > "$run_dir/ref.log" 2>&1
  gatesyn --top "$top" "${parameter_options[@]}" "${lib_options[@]}" --threads "$threads" --same-polarity \
    --stages "$run_dir/in/stages" -o "$run_dir/in/mutant.v" \
    "${mutant_rtl[@]}" "${units[@]}" > "$run_dir/synth.log" 2>&1

  # Job
  constants=""
  if [ "$held" != "-" ]; then
    constants=$(echo "$held" | sed -e 's/,/: 0, /g' -e 's/$/: 0/')
  fi
  sed -e "s|@TOP@|$top|" -e "s|@CLOCK@|$clock|" -e "s|@LIBS@|$lib_list|" -e "s|@RESET@|$reset|" \
      -e "s|@CONSTANTS@|$constants|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
    tools/eqcheck/mutant.yaml.in > "$run_dir/job.yaml"

  # Run and compare with the recorded outcome
  start=$(date +%s)
  exit_code=0
  (cd "$run_dir" && eqcheck --config job.yaml > eqcheck.log 2>&1) || exit_code=$?
  seconds=$(( $(date +%s) - start ))
  case $exit_code in
    0) seen=equivalent ;;
    1) seen=different ;;
    2) seen=undecided ;;
    *) seen=error$exit_code ;;
  esac
  verdict=$(grep -m1 'Verdict' "$run_dir/eqcheck.log" || tail -1 "$run_dir/eqcheck.log")
  check=pass
  if [ "$outcome" != "-" ] && [ "$outcome" != "$seen" ]; then
    check=FAIL
    status=1
  fi
  case $seen in error*) check=FAIL; status=1 ;; esac
  printf '%-20s %-11s %-11s %5s s  %s\n' "$name" "$seen" "$outcome" "$seconds" "$check" | tee -a "$summary"
  echo "  $verdict" | tee -a "$summary"
done < "$runs_file"

exit $status
