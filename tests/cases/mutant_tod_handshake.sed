# file: ips_tod_sync.v
# check: tod_powerup
# fails: lanes 8 start stale time valid wait
# fails: lanes 8 start stale time held
# fails: lanes 8 start stale time valid rises
# fails: lanes 8 start stale unheld time valid wait
# fails: lanes 5 start stale time valid wait
# fails: lanes 5 start stale time held
# fails: lanes 5 start stale time valid rises
# fails: lanes 5 start stale unheld time valid wait
# the request stays high through a restart, so an acknowledge left high at power-up ends the handshake as soon
# as the resets release, before tod_clk has run
s/^\( *if (request & acknowledge_seen\))$/\1 \& ~restart)/
