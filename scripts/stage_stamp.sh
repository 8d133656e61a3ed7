#!/usr/bin/env bash
# ============================================================================
# stage_stamp.sh : content stamp of a flow stage's inputs
# ============================================================================
set -euo pipefail

action=$1
stamp=$2
shift 2

digest=$(for file in "$@"; do printf '%s\n' "$file"; cat "$file"; done | sha256sum | cut -d' ' -f1)

case $action in
    check)
        [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]
        ;;
    write)
        mkdir -p "$(dirname "$stamp")"
        printf '%s\n' "$digest" > "$stamp"
        ;;
    *)
        echo "stage_stamp.sh: unknown action $action" >&2
        exit 2
        ;;
esac
