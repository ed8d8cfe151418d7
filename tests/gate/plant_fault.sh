#!/bin/sh
set -e

case "$1" in
    scan_link)
        pin='g_lane[0].u_lane.y_q[5]$_DFF_P_.SCD'
        value="1'b0"
        ;;
    output_reset)
        pin='u_loop.port_valid$_DFFE_PP0P_.RESET_B'
        value="1'b1"
        ;;
    bist_data)
        pin='g_lane[0].u_lane.g_phasor[0].u_phasor.u_macro.A_BIST_DIN[5]'
        value="1'b0"
        ;;
    *)
        echo "unknown fault '$1'" >&2
        exit 2
        ;;
esac

netlist=${2:-build/flow/final.v}
python3 scripts/netlist_edit.py "$netlist" "$netlist.fault" --tie "$pin" "$value"
mv "$netlist.fault" "$netlist"
