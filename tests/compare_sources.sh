# Sources of the designs that the compare benches run side by side, sourced by
# tests/netlist_compare.sh and tests/release_compare.sh with ROOT set.

IHP_SRAM=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Options of every compare build. Verilator's 2-state start values are random
# with --x-initial unique, seeded at run time.
COMPARE_VERILATOR_FLAGS=(
  --binary --timing --timescale 1ns/1ps
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN
  --x-initial unique --x-assign unique
  --output-split-cfuncs 2000
  -DFUNCTIONAL -DUNIT_DELAY= -I"$ROOT/tests"
)

# dut_sources DUT BUILD: sets dut_files to the IHP SRAM and cell models and the
# design under test, either the checkout's RTL ("rtl") or an IHP netlist whose
# top is diopside. The cell models come from the kit's Liberty, the RTL needs
# only the clock gate's.
dut_sources() {
  local dut=$1 build=$2 file
  dut_files=("$IHP_SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
             "$IHP_SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
  if [ "$dut" = rtl ]; then
    dut_files+=("$ROOT/tests/models/sg13g2_slgcp_1.sv")
    while read -r file; do
      [ -n "$file" ] && dut_files+=("$ROOT/$file")
    done < "$ROOT/flow/rtl_ihp.f"
    return 0
  fi
  [ -f "$dut" ] || { echo "no netlist $dut"; return 1; }
  grep -qE '^module diopside ?\(' "$dut" || { echo "no top module diopside in $dut"; return 1; }
  "$ROOT/tests/ihp_cell_models.sh" "$build/ihp_cells.sv" || { echo "IHP cell models, see $build/ihp_cells.sv.log"; return 1; }
  dut_files+=("$build/ihp_cells.sv" "$dut")
}

# release13_sources BUILD: sets release13_files to a copy of release 1.3's IHP
# RTL in BUILD/release-1.3 in which every module and package is renamed
# release13_NAME, so that it can sit beside a design whose top is diopside.
release13_sources() {
  local build=$1 folder=$1/release-1.3 file names
  local list=$ROOT/reference/release-1.3/rtl_ihp.f
  local originals=()
  while read -r file; do
    [ -n "$file" ] && originals+=("$file")
  done < "$list"
  [ "${#originals[@]}" -gt 0 ] || { echo "no files in $list"; return 1; }
  names=$(cd "$ROOT" && sed -nE 's/^\s*(module|package)\s+([A-Za-z_][A-Za-z0-9_]*).*/\2/p' "${originals[@]}" | paste -sd '|')
  rm -rf "$folder"
  release13_files=()
  for file in "${originals[@]}"; do
    mkdir -p "$folder/$(dirname "$file")"
    sed -E "s/\\b($names)\\b/release13_\\1/g" "$ROOT/$file" > "$folder/$file"
    release13_files+=("$folder/$file")
  done
  grep -q '^module release13_diopside\b' "${release13_files[@]}" || { echo "top of release 1.3 not renamed"; return 1; }
  if grep -qE '^\s*(module|package)\s+(diopside|hsiao_pkg)\b' "${release13_files[@]}"; then
    echo "a module of release 1.3 kept its name in $folder"
    return 1
  fi
}
