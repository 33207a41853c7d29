#!/bin/sh
# a copy of a DEF with every RVT cell turned into its SLVT twin, which the SLVT check must refuse
set -e
sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' "$1" > "$2"
