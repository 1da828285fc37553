# ============================================================================
# cut_net.awk : SPEF less one net that a cell drives
# ============================================================================
# usage: awk -v named=FILE -f cut_net.awk IN.spef > OUT.spef

# The first *D_NET whose connections hold a cell output and no port is left
# out, and its netlist name is written to the file named.

/^\*NAME_MAP/ {
  mapping = 1
}
/^\*(PORTS|D_NET)/ {
  mapping = 0
}
mapping && /^\*[0-9]+ / {
  names[$1] = $2
}

/^\*D_NET / {
  held = $0 "\n"
  net = $2
  holding = 1
  driven = 0
  port = 0
  next
}

holding {
  held = held $0 "\n"
  if ($1 == "*I" && $3 == "O") {
    driven = 1
  }
  if ($1 == "*P") {
    port = 1
  }
  if ($1 == "*END") {
    holding = 0
    if (!cut && driven && !port) {
      cut = 1
      print (net in names ? names[net] : net) > named
    } else {
      printf "%s", held
    }
  }
  next
}

{
  print
}
