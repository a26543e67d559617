#!/usr/bin/env bash
set -euo pipefail

run_dir=$1
netlist=$2
shift 2
top=""
libs=""
clocks=""
hints=""
budget=1080
threads=8
scan_enable=""
scan_outputs=""
while [ $# -gt 0 ]; do
    case $1 in
        --top) top=$2 ;;
        --libs) libs=$2 ;;
        --clocks) clocks=$2 ;;
        --hints) hints=$2 ;;
        --budget) budget=$2 ;;
        --threads) threads=$2 ;;
        --scan-enable) scan_enable=$2 ;;
        --scan-outputs) scan_outputs=$2 ;;
        *) echo "equiv_job.sh: unknown option $1" >&2; exit 1 ;;
    esac
    shift 2
done
if [ -z "$top" ] || [ -z "$libs" ] || [ -z "$clocks" ]; then
    echo "usage: equiv_job.sh RUN_DIR NETLIST --top NAME --libs FILES --clocks PORTS [--hints DIR]" \
        "[--budget SECONDS] [--threads N] [--scan-enable PORT --scan-outputs PORTS]" >&2
    exit 1
fi
[ -s "$netlist" ] || { echo "equiv_job.sh: no netlist $netlist" >&2; exit 1; }

quoted_list() {
    local out="" item
    for item in $1; do out="$out${out:+, }'$item'"; done
    echo "[$out]"
}

# netlist copy
# the checker reads no input through a symbolic link or in its own folder, so the netlist is copied
# one folder below the run; added scan outputs leave the port list and become plain wires
mkdir -p "$run_dir/in"
candidate=in/$(basename "$netlist")
if [ -n "$scan_outputs" ]; then
    TOP=$top DROP=$scan_outputs perl -0777 -pe '
        my @ports = split " ", $ENV{DROP};
        s{(\bmodule\s+\Q$ENV{TOP}\E\s*\()(.*?)(\)\s*;)}{
            my ($head, $list, $tail) = ($1, $2, $3);
            for my $port (@ports) {
                $list =~ s/\s*\b\Q$port\E\b\s*,// or $list =~ s/\s*,\s*\b\Q$port\E\b// or die "no port $port in the header\n";
            }
            "$head$list$tail"
        }se or die "no module $ENV{TOP}\n";
        for my $port (@ports) {
            s/^(\s*)output(\s+(?:\[[^\]]*\]\s*)?\Q$port\E\s*;)/${1}wire$2/m or die "no output $port\n";
        }
    ' "$netlist" > "$run_dir/$candidate"
else
    cp "$netlist" "$run_dir/$candidate"
fi

# job file
{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['$candidate', 'in/reference.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: $(quoted_list "$libs")"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: $(quoted_list "$clocks")"
    # several clocks: glitches and crossings are left to timing and the crossing check
    echo "control_rule: off"
    [ -n "$scan_enable" ] && echo "constants: {$scan_enable: 0}"
    [ -n "$hints" ] && echo "hints: ['$hints']"
    echo "budget_wall_s: $budget"
    echo "threads: $threads"
    echo "report_json: report.json"
    echo "log_file: equiv.log"
} > "$run_dir/job.yaml"
