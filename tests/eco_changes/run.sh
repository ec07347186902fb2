#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
work=${BUILD_DIR:-build}/tests/eco_changes
mkdir -p "$work"
failures=0

# baseline of 30 cells: two banned, the rest inverters
netlist() {
    local body=$1
    cat <<VERILOG
module block (a, b, y);
 input a;
 input [1:0] b;
 output y;
 wire n1;
 wire \\bus[3] ;
$body
 assign y = n1;
endmodule
VERILOG
}
plain_cells() {
    for index in $(seq 1 28); do
        echo " INVx1_ASAP7_75t_R u$index (.A(a),"
        echo "    .Y(n1));"
    done
}

netlist "$(plain_cells)
 OAI22x1_ASAP7_75t_R \\u_walk.g_way[0].mix  (.A1(a), .A2(b[0]), .B1(b[1]), .B2(a), .Y(n1));
 INVxp33_ASAP7_75t_L u_small (.A(a), .Y(\\bus[3] ));
 TAPCELL_ASAP7_75t_R TAP_1 ();" > "$work/baseline.v"

# good: one remastered with its inverter, one resized, fill added
netlist "$(plain_cells)
 OA22x2_ASAP7_75t_R \\u_walk.g_way[0].mix  (.A1(a), .A2(b[0]), .B1(b[1]), .B2(a), .Y(n2));
 INVx1_ASAP7_75t_R \\u_walk.g_way[0].mix_eco_inverter  (.A(n2), .Y(n1));
 INVx1_ASAP7_75t_L u_small (.A(a), .Y(\\bus[3] ));
 TAPCELL_ASAP7_75t_R TAP_1 ();
 FILLERxp5_ASAP7_75t_R FILLER_1 ();" > "$work/good.v"

# bad: the good ECO and two hold buffers, 5 of 30 changed
netlist "$(plain_cells)
 OA22x2_ASAP7_75t_R \\u_walk.g_way[0].mix  (.A1(a), .A2(b[0]), .B1(b[1]), .B2(a), .Y(n2));
 INVx1_ASAP7_75t_R \\u_walk.g_way[0].mix_eco_inverter  (.A(n2), .Y(n1));
 INVx1_ASAP7_75t_L u_small (.A(a), .Y(\\bus[3] ));
 BUFx2_ASAP7_75t_R hold1 (.A(a), .Y(n3));
 BUFx2_ASAP7_75t_R hold2 (.A(a), .Y(n4));" > "$work/too_many.v"

# bad: a banned cell is left
netlist "$(plain_cells)
 OAI22x1_ASAP7_75t_R \\u_walk.g_way[0].mix  (.A1(a), .A2(b[0]), .B1(b[1]), .B2(a), .Y(n1));
 INVx1_ASAP7_75t_L u_small (.A(a), .Y(\\bus[3] ));" > "$work/banned_left.v"

# bad: an instance without its connection list
netlist "$(plain_cells)
 OA22x2_ASAP7_75t_R \\u_walk.g_way[0].mix  .A1(a);
 INVx1_ASAP7_75t_L u_small (.A(a), .Y(\\bus[3] ));" > "$work/unparsed.v"

expect() {
    local case=$1 status=$2
    shift 2
    python3 scripts/eco_changes.py "$work/baseline.v" "$work/$case.v" > "$work/$case.log" 2>&1
    local got=$?
    if [ "$got" -ne "$status" ]; then
        echo "FAIL: $case exits $got, expected $status"
        failures=$((failures + 1))
    fi
    for line in "$@"; do
        if ! grep -qxF -- "$line" "$work/$case.log"; then
            echo "FAIL: $case does not print '$line'"
            failures=$((failures + 1))
        fi
    done
    echo "$case: exit $got"
}

expect good 0 "baseline_instances 30" "added 1" "removed 0" "resized 1" "remastered 1" \
    "changed 3" "changed_pct 10.00" "banned_before 2" "banned_after 0"
expect too_many 1 "added 3" "changed 5" "FAIL: 16.67% of the baseline's instances changed, at or above 15.0%"
expect banned_left 1 "banned_after 1" "FAIL: the ECO netlist holds banned cells"
expect unparsed 1
if ! grep -q "unparsed.v line [0-9]*: cannot parse" "$work/unparsed.log"; then
    echo "FAIL: unparsed does not name the line that it cannot parse"
    failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
    echo "eco_changes test: $failures failures"
    exit 1
fi
echo "eco_changes test: pass"
