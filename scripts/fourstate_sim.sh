#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# fourstate_sim.sh
# Four-state power-up simulation in Icarus Verilog
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

# --skip-reset leaves out the rst_n pulse, a bad input that must fail the
# check. --freq-first writes the aircraft's NCO word before its enable.
SOURCE=auto
PLUSARGS=()
while [ $# -gt 0 ]; do
  case "$1" in
    --source)     SOURCE="$2"; shift 2 ;;
    --skip-reset) PLUSARGS+=(+skip_reset); shift ;;
    --freq-first) PLUSARGS+=(+freq_first); shift ;;
    *)            echo "unknown option $1"; echo "FOURSTATE FAIL"; exit 1 ;;
  esac
done

BUILD=${BUILD:-build/verif/fourstate}
NETLIST=${NETLIST:-build/flow/synth.v}
KIT_LIB=${KIT_LIB:-build/flow/kit}
SIM_TIMEOUT=${SIM_TIMEOUT:-1800}
TB=tb/kyoga_dbf_fourstate_tb.sv

mkdir -p "$BUILD"

fail() {
  echo "$1"
  echo "FOURSTATE FAIL"
  exit 1
}

for tool in iverilog vvp yosys; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
echo "$(iverilog -V 2>&1 | head -n 1)"

# ============================================================================
# RTL
# ============================================================================

RTL=(rtl/dbf_coef_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/dbf_coef_pkg.sv ] || RTL+=("$file")
done

build_rtl() {
  iverilog -g2012 -o "$BUILD/rtl.vvp" -s kyoga_dbf_fourstate_tb \
    "${RTL[@]}" rtl/models/*.sv tb/kit_cells.sv "$TB" > "$BUILD/rtl_compile.log" 2>&1 \
    && ! grep -q ": error:" "$BUILD/rtl_compile.log"
}

# ============================================================================
# Netlist
# ============================================================================

# Every kit cell of the netlist is modelled from the TT Liberty by Yosys,
# except the clock gates, whose statetable Yosys cannot read. Those come from
# the project's kit cell models.
build_netlist() {
  local cells libs group vt module

  [ -f "$NETLIST" ] || { echo "netlist $NETLIST is missing"; return 1; }
  for file in "${RTL[@]}"; do
    if [ "$file" -nt "$NETLIST" ]; then
      echo "note: $file is newer than $NETLIST, so the netlist may not match the RTL"
    fi
  done

  grep -o '^ *[A-Za-z0-9_]*_ASAP7_75t_[A-Z]* ' "$NETLIST" | awk '{print $1}' | sort -u > "$BUILD/cells.txt"
  cells=$(grep -v '^ICG' "$BUILD/cells.txt" | tr '\n' ' ')
  libs=""
  for group in SIMPLE AO OA INVBUF SEQ; do
    for vt in RVT LVT SLVT; do
      [ -f "$KIT_LIB/asap7sc7p5t_${group}_${vt}_TT.lib" ] || { echo "Liberty $group $vt TT missing in $KIT_LIB"; return 1; }
      libs+="read_liberty -ignore_miss_func -overwrite $KIT_LIB/asap7sc7p5t_${group}_${vt}_TT.lib; "
    done
  done
  yosys -q -l "$BUILD/cells.log" -p "$libs select $cells; write_verilog -noattr -selected $BUILD/cells.v" \
    > /dev/null 2>&1 || { echo "Yosys could not write the cell models"; return 1; }
  for module in $cells; do
    grep -q "^module $module(" "$BUILD/cells.v" || { echo "no Liberty model of $module"; return 1; }
  done

  : > "$BUILD/clock_gates.sv"
  for module in $(grep '^ICG' "$BUILD/cells.txt"); do
    awk -v name="$module" '$1 == "module" && $2 == name { keep = 1 } keep { print } keep && $1 == "endmodule" { keep = 0 }' \
      tb/kit_cells.sv >> "$BUILD/clock_gates.sv"
    grep -q "^module $module " "$BUILD/clock_gates.sv" || { echo "no model of $module in tb/kit_cells.sv"; return 1; }
  done

  # NCO phase flops, one per bit
  {
    echo "// nco_probe.svh, written by scripts/fourstate_sim.sh from $NETLIST"
    for aircraft in 0 1 2 3; do
      for bit in $(seq 0 31); do
        name="\\u_derotator.nco_phase${aircraft}[$bit]_reg"
        grep -qF "$name " "$NETLIST" || { echo "NCO flop $name not in the netlist" >&2; return 1; }
        echo "  assign nco_probe[$((32 * aircraft + bit))] = dut.$name .QN;"
      done
    done
  } > "$BUILD/nco_probe.svh" || return 1

  iverilog -g2012 -DNETLIST -I"$BUILD" -o "$BUILD/netlist.vvp" -s kyoga_dbf_fourstate_tb \
    "$NETLIST" "$BUILD/cells.v" "$BUILD/clock_gates.sv" rtl/models/*.sv "$TB" \
    > "$BUILD/netlist_compile.log" 2>&1 && ! grep -q ": error:" "$BUILD/netlist_compile.log"
}

# ============================================================================
# Build
# ============================================================================

case "$SOURCE" in
  rtl)
    build_rtl || { head -n 20 "$BUILD/rtl_compile.log"; fail "Icarus cannot compile the RTL"; }
    IMAGE="$BUILD/rtl.vvp"
    ;;
  netlist)
    build_netlist || { tail -n 20 "$BUILD/netlist_compile.log" 2>/dev/null; fail "Icarus cannot compile the netlist"; }
    IMAGE="$BUILD/netlist.vvp"
    ;;
  auto)
    if build_rtl; then
      SOURCE=rtl
      IMAGE="$BUILD/rtl.vvp"
    else
      echo "note: Icarus cannot compile the RTL, first errors:"
      grep -m 6 "error\|sorry" "$BUILD/rtl_compile.log" | sed 's/^/  /'
      build_netlist || { tail -n 20 "$BUILD/netlist_compile.log" 2>/dev/null; fail "Icarus cannot compile the netlist"; }
      SOURCE=netlist
      IMAGE="$BUILD/netlist.vvp"
    fi
    ;;
  *)
    fail "unknown source $SOURCE"
    ;;
esac

if [ "$SOURCE" = netlist ]; then
  echo "source: netlist $NETLIST ($(date -r "$NETLIST" '+%Y-%m-%d %H:%M')), Liberty TT cell models"
else
  echo "source: RTL of rtl/ with rtl/models and tb/kit_cells.sv"
fi

# ============================================================================
# Run
# ============================================================================

variant=$(echo "${PLUSARGS[*]:-}" | tr -d '+' | tr ' ' '_')
log="$BUILD/run_${SOURCE}${variant:+_$variant}.log"
start=$(date +%s)
timeout "$SIM_TIMEOUT" vvp -n "$IMAGE" "${PLUSARGS[@]}" > "$log" 2>&1
status=$?
echo "simulation took $(( $(date +%s) - start )) s, log $log"
grep -v '^VCD\|^\$finish' "$log" | tail -n 30

[ $status -eq 124 ] && fail "simulation timed out after $SIM_TIMEOUT s"
[ $status -ne 0 ] && fail "vvp exited with status $status"
last=$(grep '^FOURSTATE' "$log" | tail -n 1)
if [ "$last" = "FOURSTATE PASS" ] && ! grep -q "FOURSTATE FAIL" "$log"; then
  echo "FOURSTATE PASS"
  exit 0
fi
echo "FOURSTATE FAIL"
exit 1
