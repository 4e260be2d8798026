# fails: wiring
# strips the wires of the net from the upd_valid port to its buffer
/^    - upd_valid (/,/ ;$/{
/+ USE SIGNAL$/s/$/ ;/
/^      \(+ ROUTED\|NEW\) /d
}
