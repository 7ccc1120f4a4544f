#!/usr/bin/env bash
# ============================================================================
# manifest.sh : commit, checkout state and hashes of the views
# ============================================================================

# flow/handoff/manifest.sh HANDOFF_DIR RUN > HANDOFF_DIR/MANIFEST.new
# Run from the project root. The hash lines are those of sha256sum, so
# 'grep -E "^[0-9a-f]{64} " MANIFEST | sha256sum -c' checks the views from
# inside HANDOFF_DIR.

set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: flow/handoff/manifest.sh HANDOFF_DIR RUN" >&2
  exit 2
fi
views=$1
run=$2

commit=$(git rev-parse HEAD)
changes=$(git status --porcelain --untracked-files=all -- . ':(exclude)build' ':(exclude)build/**')

echo "# ============================================================================"
echo "# MANIFEST : Murrelet-HMU hand-off views and the commit they were built from"
echo "# ============================================================================"
echo
echo "# Written by flow/handoff/manifest.sh."
printf '%-8s %s\n' commit "$commit"
printf '%-8s %s\n' clean "$([ -z "$changes" ] && echo yes || echo no)"
printf '%-8s %s\n' run "$run"
if [ -n "$changes" ]; then
  while IFS= read -r line; do
    printf '%-8s %s\n' changed "$line"
  done <<< "$changes"
fi
echo

# Views
files=$(cd "$views" && find . -type f ! -name 'MANIFEST' ! -name 'MANIFEST.new' | sed 's|^\./||' | LC_ALL=C sort)
if [ -z "$files" ]; then
  echo "manifest.sh: no views in $views" >&2
  exit 1
fi
(cd "$views" && xargs -d '\n' sha256sum --) <<< "$files"
