#!/usr/bin/env bash
# Annotated tags for the releases in the README's table of releases, which is
# the record: a clone does not carry tags, so they are made here from it.
set -euo pipefail
cd "$(dirname "$0")/.."

rows=$(sed -n '/^## Releases/,/^## /p' README.md | grep -E '^\| `v[0-9]' || true)
if [ -z "$rows" ]; then
  echo "tag_releases: the README has no table of releases" >&2
  exit 1
fi

while IFS='|' read -r _ release commit run id _; do
  tag=$(echo "$release" | tr -d ' `')
  commit=$(echo "$commit" | tr -d ' `')
  run=$(echo "$run" | sed 's/^ *//; s/ *$//')
  id=$(echo "$id" | tr -d ' `')
  full=$(git rev-parse --verify --quiet "$commit^{commit}") \
    || { echo "tag_releases: $tag names $commit, which this clone does not have" >&2; exit 1; }
  if existing=$(git rev-parse --verify --quiet "refs/tags/$tag^{commit}"); then
    if [ "$existing" != "$full" ]; then
      echo "tag_releases: $tag is on ${existing:0:7}, not on $commit" >&2
      exit 1
    fi
    echo "tag_releases: $tag already on $commit"
    continue
  fi
  git tag -a "$tag" "$full" -m "Ragwort-DIS $tag, ID $id, signed off by $run"
  echo "tag_releases: $tag on $commit"
done <<< "$rows"
