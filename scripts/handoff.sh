#!/usr/bin/env bash
# Hand-off folder of one revision, from its routed databases and sign-off runs
# usage: scripts/handoff.sh A0|B0    (writes build/handoff/REVISION/csb_slice and csb_top)
set -euo pipefail

revision=${1:-}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "handoff: FAIL: $revision: $*"
  exit 1
}

case $revision in
  A0) variant=base; suffix=; overlays=() ;;
  B0) variant=b0; suffix=_b0; overlays=(eco/b0.sdc) ;;
  *) echo "handoff: FAIL: unknown revision '$revision' (A0 or B0)"; exit 1 ;;
esac

# inputs of each level
slice_results=build/slice/results/asap7/csb_slice/$variant
top_results=build/top/results/asap7/csb_top/$variant
slice_views=build/top/slice_views$suffix
slice_sdc=(constraints/csb_slice.sdc "${overlays[@]}")
top_sdc=(constraints/csb_top.sdc "${overlays[@]}")
if [ "$revision" = B0 ]; then
  top_sdc+=(eco/csb_top_b0.sdc)
fi

results_of() { [ "$1" = csb_slice ] && echo "$slice_results" || echo "$top_results"; }
# The scan chains are stitched before the ECO and do not change in B0.
chains_of() { [ "$1" = csb_slice ] && echo build/slice/results/asap7/csb_slice/base/scan_chains.txt \
  || echo build/top/results/asap7/csb_top/base/scan_chains.txt; }
signoff_of() { echo "build/signoff/$1$suffix"; }

missing=()
for level in csb_slice csb_top; do
  results=$(results_of $level)
  signoff=$(signoff_of $level)
  for file in "$results/6_final.odb" "$results/6_final.gds" "$results/6_final.v" "$(chains_of $level)" \
      "$signoff/report.json" "$signoff/parasitics/SS.spef" "$signoff/parasitics/TT.spef" "$signoff/parasitics/FF.spef"; do
    [ -f "$file" ] || missing+=("$file")
  done
done
for file in "$slice_views/csb_slice.lef" "$slice_views"/csb_slice_{slow,typical,fast}.lib "${slice_sdc[@]}" "${top_sdc[@]}" \
    flow/handoff_views.tcl; do
  [ -f "$file" ] || missing+=("$file")
done
[ -n "${FLOW_HOME:-}" ] && [ -d "$FLOW_HOME/platforms/asap7/lib/NLDM" ] || missing+=("\$FLOW_HOME/platforms/asap7/lib/NLDM")
for tool in openroad python3 git sha256sum; do
  command -v $tool > /dev/null || missing+=("tool $tool")
done
if [ ${#missing[@]} -gt 0 ]; then
  for file in $(printf '%s\n' "${missing[@]}" | sort -u); do
    echo "handoff: FAIL: $revision: missing $file"
  done
  exit 1
fi

# The sign-off run must have judged exactly these files and constraints, or its
# parasitics belong to another layout. A verdict other than PASS is recorded,
# not fatal, because a design that is not signed off is still handed off from
# its best run.
judged() {
  local report=$1; shift
  python3 - "$report" "$@" <<'EOF'
import hashlib, json, sys
try:
    report = json.load(open(sys.argv[1]))
    seen = set(report["inputs"].values())
except (OSError, ValueError, KeyError, AttributeError) as error:
    print(f"{sys.argv[1]} has no list of judged inputs ({error!r})")
    sys.exit(1)
for path in sys.argv[2:]:
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() not in seen:
        print(f"{sys.argv[1]} did not judge {path} (sha256 {digest.hexdigest()})")
        sys.exit(1)
print(report.get("verdict", "none"))
EOF
}
slice_verdict=$(judged "$(signoff_of csb_slice)/report.json" "$slice_results/6_final.odb" "$slice_results/6_final.gds" \
  "${slice_sdc[@]}") || fail "$slice_verdict"
top_verdict=$(judged "$(signoff_of csb_top)/report.json" "$top_results/6_final.odb" "$top_results/6_final.gds" \
  "$slice_results/6_final.gds" "$slice_views/csb_slice.lef" "$slice_views"/csb_slice_{slow,typical,fast}.lib \
  "${top_sdc[@]}") || fail "$top_verdict"
echo "handoff: $revision: sign-off verdicts csb_slice $slice_verdict, csb_top $top_verdict, each on these databases"

commit=$(git rev-parse HEAD) || fail "no git commit"
changes=$(git status --porcelain | wc -l)
worktree="clean"
if [ "$changes" -gt 0 ]; then
  worktree="with uncommitted changes in $changes paths"
fi

out=build/handoff/$revision
logs=$out/logs
rm -rf "$out"
mkdir -p "$logs"

# one openroad session of flow/handoff_views.tcl
session() {
  local name=$1; shift
  echo "handoff: $revision: $name"
  env "$@" HANDOFF_OUT="$folder" HANDOFF_LOGS="$logs" \
    openroad -no_init -no_splash -threads 3 -exit flow/handoff_views.tcl > "$logs/$name.log" 2>&1 \
    || fail "$name stopped, see $logs/$name.log"
}

for level in csb_slice csb_top; do
  results=$(results_of $level)
  signoff=$(signoff_of $level)
  folder=$out/$level.partial
  mkdir -p "$folder"
  declare -A origin=()

  # layout, netlist and parasitics as built and signed off
  cp "$results/6_final.odb" "$folder/$level.odb"
  origin[$level.odb]=$results/6_final.odb
  cp "$results/6_final.gds" "$folder/$level.gds"
  origin[$level.gds]=$results/6_final.gds
  cp "$results/6_final.v" "$folder/$level.v"
  origin[$level.v]=$results/6_final.v
  cp "$(chains_of $level)" "$folder/${level}_scan_chains.txt"
  origin[${level}_scan_chains.txt]=$(chains_of $level)
  for corner in slow:SS typical:TT fast:FF; do
    cp "$signoff/parasitics/${corner#*:}.spef" "$folder/${level}_${corner%:*}.spef"
    origin[${level}_${corner%:*}.spef]=$signoff/parasitics/${corner#*:}.spef
  done

  if [ $level = csb_slice ]; then
    sdc=("${slice_sdc[@]}")
    # the very views that the top was built and signed off against
    cp "$slice_views/csb_slice.lef" "$folder/"
    origin[csb_slice.lef]=$slice_views/csb_slice.lef
    for corner in slow typical fast; do
      cp "$slice_views/csb_slice_$corner.lib" "$folder/"
      origin[csb_slice_$corner.lib]=$slice_views/csb_slice_$corner.lib
    done
  else
    sdc=("${top_sdc[@]}")
    for corner in slow:SS typical:TT fast:FF; do
      session "${level}_${corner%:*}_view" HANDOFF_WRITE=views HANDOFF_LEVEL=$level HANDOFF_CORNER=${corner%:*} \
        HANDOFF_ODB="$results/6_final.odb" HANDOFF_SPEF="$signoff/parasitics/${corner#*:}.spef" \
        HANDOFF_SDC="${sdc[*]}" HANDOFF_SLICE_VIEWS="$slice_views"
      [ -s "$folder/${level}_${corner%:*}.lib" ] || fail "no ${level}_${corner%:*}.lib"
      origin[${level}_${corner%:*}.lib]="flow/handoff_views.tcl, ${sdc[*]} without drivers and derates, ${corner#*:}.spef, slices from $slice_views"
    done
    [ -s "$folder/$level.lef" ] || fail "no $level.lef"
    origin[$level.lef]="flow/handoff_views.tcl"
  fi

  # constraints of each mode, with the port budgets' reference registers resolved at the slow corner
  for mode in func shift; do
    session "${level}_$mode" HANDOFF_WRITE=constraints HANDOFF_LEVEL=$level HANDOFF_CORNER=slow HANDOFF_MODE=$mode \
      HANDOFF_ODB="$results/6_final.odb" HANDOFF_SPEF="$signoff/parasitics/SS.spef" \
      HANDOFF_SDC="${sdc[*]}" HANDOFF_SLICE_VIEWS="$slice_views"
    [ -s "$folder/${level}_$mode.sdc" ] || fail "no ${level}_$mode.sdc"
    origin[${level}_$mode.sdc]="flow/handoff_views.tcl, ${sdc[*]} with SIGNOFF_MODE=$mode"
  done

  verdict=$([ $level = csb_slice ] && echo "$slice_verdict" || echo "$top_verdict")
  {
    echo "# Lyndon-CSB $level, revision $revision"
    echo "# assembled at commit $commit, work tree $worktree"
    echo "# sign-off $signoff: $verdict"
    git status --porcelain | sed 's/^/# uncommitted: /'
    echo "# openroad $(openroad -version 2>/dev/null | head -1 | tr -d ' ')"
    printf 'file\tsha256\tbytes\tsource\n'
    for file in $(printf '%s\n' "${!origin[@]}" | sort); do
      printf '%s\t%s\t%s\t%s\n' "$file" "$(sha256sum "$folder/$file" | cut -d' ' -f1)" \
        "$(stat -c %s "$folder/$file")" "${origin[$file]}"
    done
  } > "$folder/MANIFEST.tsv"
  unlisted=$(cd "$folder" && ls | grep -vxF -f <(printf '%s\n' MANIFEST.tsv "${!origin[@]}") || true)
  [ -z "$unlisted" ] || fail "$level: files not in the manifest: $unlisted"
  unset origin

  mv "$folder" "$out/$level"
  echo "handoff: $revision: $out/$level, $(($(grep -vc '^#' "$out/$level/MANIFEST.tsv") - 1)) files"
done
echo "handoff: $revision: PASS"
