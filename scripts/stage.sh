#!/usr/bin/env bash
# Runs one flow stage of one level when the content of its inputs has changed since its last run.
# usage: scripts/stage.sh LEVEL STAGE    (LEVEL csb_slice or csb_top; STAGE synth floorplan gpl place cts grt route final,
# and views of the slice for the top, written from the database of stage VIEWS_FROM, final by default)
set -euo pipefail

level=$1
stage=$2
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

case $level in
  csb_slice) area=slice ;;
  csb_top) area=top ;;
  *) echo "stage.sh: unknown level $level" >&2; exit 2 ;;
esac

stamps=build/$area/stamps
mkdir -p "$stamps"

# inputs of each stage, besides the stamp of the stage before it
common=(flow/$level/config.mk flow/common.mk scripts/stage.sh)
case $stage in
  synth) previous= ; inputs=(rtl/*.sv constraints/$level.sdc flow/$level/synth*.tcl) ;;
  floorplan) previous=synth ; inputs=(flow/$level/floorplan*.tcl flow/$level/pdn*.tcl flow/$level/io*.tcl flow/scripts/*.tcl) ;;
  gpl) previous=floorplan ; inputs=(flow/$level/pins*.tcl flow/$level/scan*.tcl flow/scripts/*.tcl) ;;
  place) previous=floorplan ; inputs=(flow/$level/pins*.tcl flow/$level/scan*.tcl flow/$level/place*.tcl flow/scripts/*.tcl) ;;
  cts) previous=place ; inputs=(flow/$level/cts*.tcl flow/$level/clock*.tcl) ;;
  grt) previous=cts ; inputs=(flow/$level/route*.tcl flow/$level/clock*.tcl) ;;
  route) previous=grt ; inputs=(flow/$level/route*.tcl) ;;
  final) previous=route ; inputs=(flow/$level/final*.tcl) ;;
  views) previous=${VIEWS_FROM:-final} ; inputs=(flow/csb_top/slice_views.tcl constraints/$level.sdc) ;;
  *) echo "stage.sh: unknown stage $stage" >&2; exit 2 ;;
esac

# A level that holds another depends on that level's views.
if [ "$level" = csb_top ] && [ "$stage" = synth ]; then
  inputs+=(build/slice/stamps/views.sha)
fi

present=()
for file in "${common[@]}" "${inputs[@]}"; do
  [ -f "$file" ] && present+=("$file")
done
if [ -n "$previous" ]; then
  if [ ! -f "$stamps/$previous.sha" ]; then
    echo "stage.sh: $level $previous has not run" >&2
    exit 1
  fi
  present+=("$stamps/$previous.sha")
fi

wanted=$(sha256sum "${present[@]}" | sha256sum | cut -d' ' -f1)
if [ -f "$stamps/$stage.sha" ] && [ "$(cat "$stamps/$stage.sha")" = "$wanted" ]; then
  echo "stage.sh: $level $stage is up to date"
  exit 0
fi

# A stage that fails leaves no stamp, so it runs again next time.
rm -f "$stamps/$stage.sha"
# The flow's steps of one stage must run in order, whatever -j the caller has.
env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory -f flow/stage.mk LEVEL=$level VIEWS_FROM="${VIEWS_FROM:-final}" "do-$stage"
echo "$wanted" > "$stamps/$stage.sha"
