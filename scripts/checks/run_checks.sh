#!/usr/bin/env bash
# Runs the project's layout checks across the hierarchy; inputs default to the final databases and sign-off's SPEF
set -uo pipefail
cd "$(dirname "$0")/../.."
checks=$(pwd)/scripts/checks
results=build/flow/results/asap7

export CHECK_TOP_ODB=${CHECK_TOP_ODB:-$results/emt_top/base/6_final.odb}
export CHECK_TILE_ODB=${CHECK_TILE_ODB:-$results/emt_tile/base/6_final.odb}
export CHECK_TOP_NETLIST=${CHECK_TOP_NETLIST:-$results/emt_top/base/6_final.v}
export CHECK_TILE_NETLIST=${CHECK_TILE_NETLIST:-$results/emt_tile/base/6_final.v}
# The scripts put the corner's name (slow, SS) in place of {corner} or {CORNER}.
top_spef='build/signoff/emt_top/parasitics/{CORNER}.spef'
tile_spef='build/signoff/emt_tile/parasitics/{CORNER}.spef'
view='build/flow/views/emt_tile_{corner}.lib'
export CHECK_TOP_SPEF=${CHECK_TOP_SPEF:-$top_spef}
export CHECK_TILE_SPEF=${CHECK_TILE_SPEF:-$tile_spef}
export CHECK_VIEW=${CHECK_VIEW:-$view}
logs=${CHECK_LOGS:-build/checks/logs}
mkdir -p "$logs"

failed=()
run() {
  local name=$1
  shift
  local start=$(date +%s)
  local status=0
  "$@" > "$logs/$name.log" 2>&1 || status=1
  {
    echo "checks: $name $( (( status )) && echo FAIL || echo PASS) ($(( $(date +%s) - start )) s, $logs/$name.log)"
    grep -E "^[a-z ]+: (PASS|FAIL|note)|^Error" "$logs/$name.log" | sed 's/^/  /'
  } > "$logs/$name.summary"
  cat "$logs/$name.summary"
  return $status
}

selected=${*:-utilization slvt_share pin_matching view_arcs scan_ports flat}
for check in $selected; do
  case $check in
    utilization|slvt_share|pin_matching)
      run "$check" openroad -no_splash -exit "$checks/$check.tcl" || failed+=("$check")
      ;;
    view_arcs)
      for corner in slow typical fast; do
        CHECK_CORNER=$corner run "view_arcs_$corner" sta -no_splash -exit "$checks/view_arcs.tcl" || failed+=("view_arcs_$corner")
      done
      ;;
    scan_ports)
      # The tile at its own ports, then the macro flat with the tile's netlist in every copy
      run scan_ports_tile python3 "$checks/scan_ports.py" --tile "$CHECK_TILE_NETLIST" || failed+=("scan_ports_tile")
      run scan_ports_top python3 "$checks/scan_ports.py" --top "$CHECK_TOP_NETLIST" --tile "$CHECK_TILE_NETLIST" \
        || failed+=("scan_ports_top")
      ;;
    flat)
      # Four sessions of about 6 GB each, two at a time with two threads each
      for corner in slow fast; do
        sessions=()
        for mode in func shift; do
          CHECK_CORNER=$corner CHECK_MODE=$mode CHECK_THREADS=2 \
            run "flat_${mode}_$corner" sta -no_splash -exit "$checks/flat_checks.tcl" &
          sessions+=("$!:flat_${mode}_$corner")
        done
        for session in "${sessions[@]}"; do
          wait "${session%%:*}" || failed+=("${session#*:}")
        done
      done
      ;;
    *)
      echo "checks: no check named $check"
      failed+=("$check")
      ;;
  esac
done

if (( ${#failed[@]} )); then
  echo "checks: FAIL (${failed[*]})"
  exit 1
fi
echo "checks: PASS"
