s/^(ROUTED func setup slow )-?[0-9.]+ ps, [0-9]+ ends/\1-12.50 ps, 3 ends/
s/^(ROUTED func hold fast )-?[0-9.]+ ps, [0-9]+ ends/\1-4.20 ps, 1 ends/
/^ROUTED func setup fast /d
$a ROUTED func setup slow -3.1 ps
