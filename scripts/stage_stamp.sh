#!/usr/bin/env bash
# ============================================================================
# stage_stamp.sh : content stamp of a flow stage's inputs
# ============================================================================
set -euo pipefail

action=$1
stamp=$2
shift 2

digest() {
    for file in "$@"; do printf '%s\n' "$file"; cat "$file"; done | sha256sum | cut -d' ' -f1
}

case $action in
    check)
        [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$(digest "$@")" ]
        ;;
    write)
        mkdir -p "$(dirname "$stamp")"
        printf '%s\n' "$(digest "$@")" > "$stamp"
        ;;
    settle)
        # The flow's own make judges stages by date. Once the stamps have
        # shown which stages still hold, every file that remains gets one
        # common date, so that make neither redoes a stage whose inputs
        # kept their content nor keeps one that a stamp has cleaned.
        now=$(date +%s)
        for folder in "$stamp" "$@"; do
            if [ -d "$folder" ]; then
                find "$folder" -type f -exec touch -d "@$now" {} +
            fi
        done
        ;;
    *)
        echo "stage_stamp.sh: unknown action $action" >&2
        exit 2
        ;;
esac
