# Cell counts from the Yosys statistics of the synthesized netlist
$NF ~ /^(sg13g2_|RM_IHPSG13_)/ && $1 ~ /^[0-9]+$/ {
  total += $1
  if ($NF ~ /^sg13g2_buf_/) buffers += $1
  else if ($NF ~ /^sg13g2_tie(hi|lo)$/) ties += $1
  else if ($NF ~ /^sg13g2_IOPad/) pads += $1
  else if ($NF ~ /^RM_IHPSG13_/) memories += $1
  else if ($NF ~ /^sg13g2_s?df/) flops += $1
}
END {
  printf "cells            %7d\n", total
  printf "buffers          %7d\n", buffers
  printf "ties             %7d\n", ties
  printf "logic cells      %7d  (without buffers and ties)\n", total - buffers - ties
  printf "  of which flops %7d, pads %d, SRAMs %d\n", flops, pads, memories
}
