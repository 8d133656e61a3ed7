#!/usr/bin/env bash
# ============================================================================
# views_summary.sh : one line per hand-off view, FAIL where missing
# ============================================================================
set -uo pipefail

if [ $# -lt 2 ]; then
    echo "usage: views_summary.sh DIR FILE..." >&2
    exit 2
fi
dir=$1
shift

# A view passes when it is there, not empty, and opens and ends as its
# format does, so that a file cut short by a failed write is caught.
signature() {
    local file=$1
    case $file in
        *.gds)  [ "$(od -An -tx1 -N4 "$file" | tr -d ' ')" = 00060002 ] ;;
        *.lef)  grep -q '^MACRO ' "$file" && [ "$(tail -n 1 "$file")" = "END LIBRARY" ] ;;
        *.lib)  grep -q '^library *(' "$file" && [ "$(grep -v '^\s*$' "$file" | tail -n 1)" = "}" ] ;;
        *.v)    grep -q '^module ' "$file" && [ "$(grep -v '^\s*$' "$file" | tail -n 1)" = "endmodule" ] ;;
        *.spef) head -1 "$file" | grep -q '^\*SPEF' ;;
        *.sdc)  grep -q '^create_clock ' "$file" ;;
        *.log)  grep -qE '^CLOCK (slow|fast) (PASS|FAIL)$' "$file" ;;
        *.txt)  [ "$(wc -l < "$file")" -gt 1 ] ;;
        *)      false ;;
    esac
}

kind() {
    case $1 in
        *.gds)          echo GDS ;;
        *.lef)          echo LEF ;;
        *.lib)          echo Liberty ;;
        *_physical.v)   echo "netlist, physical" ;;
        *.v)            echo netlist ;;
        *.spef)         echo SPEF ;;
        *.sdc)          echo SDC ;;
        clock_report_*) echo "clock report" ;;
        clock_leaves_*) echo "clock leaves" ;;
        *)              echo unknown ;;
    esac
}

failed=0
for name in "$@"; do
    file=$dir/$name
    if [ ! -s "$file" ]; then
        printf 'VIEWS %-18s %-28s %12s  FAIL, missing\n' "$(kind "$name")" "$name" -
        failed=$((failed + 1))
    elif ! signature "$file"; then
        printf 'VIEWS %-18s %-28s %12s  FAIL, not a %s file\n' "$(kind "$name")" "$name" "$(stat -c %s "$file")" "$(kind "$name")"
        failed=$((failed + 1))
    else
        note=""
        case $name in
            clock_report_*) note="verdict $(grep -oE '^CLOCK (slow|fast) (PASS|FAIL)$' "$file" | cut -d' ' -f3)" ;;
            *.spef)         note="the kit's one RC set" ;;
        esac
        printf 'VIEWS %-18s %-28s %12s  %s\n' "$(kind "$name")" "$name" "$(stat -c %s "$file")" "$note"
    fi
done

if [ $failed -gt 0 ]; then
    echo "VIEWS FAIL $failed of $# views missing or unreadable in $dir"
    exit 1
fi
echo "VIEWS PASS $# views in $dir"
