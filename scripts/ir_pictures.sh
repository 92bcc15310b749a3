#!/usr/bin/env bash
# ==============================================================================
# ir_pictures.sh : drop maps reduced for the documents
# ==============================================================================

set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 IR_FOLDER PICTURE_FOLDER" >&2
  exit 2
fi
ir_folder=$1
picture_folder=$2
mkdir -p "$picture_folder"

# Pixels are repeated, never blended, so that each one stays a bin of the
# map. The partition's map has a third of the top's width and is drawn three
# times as large.
for level in corr_part forth_corr; do
  case $level in
    corr_part)  scale=300% ;;
    forth_corr) scale=100% ;;
  esac

  for net in VDD VSS; do
    map=$ir_folder/$level/${level}_${net}_ir.png
    picture=$picture_folder/${level}_${net}_ir.png
    if [ ! -s "$map" ]; then
      echo "ir_pictures: no drop map $map" >&2
      exit 1
    fi

    convert "$map" -filter point -resize "$scale" +dither -colors 16 \
      -set comment "Drop map reduced by scripts/ir_pictures.sh (make ir-pictures)" \
      -define png:exclude-chunks=date,time,bKGD,pHYs "PNG8:$picture"
    echo "$picture: $(identify -format '%w x %h, %k colours' "$picture"), from $map"
  done
done
