# Global-route guides of a routed database, for a stage that starts from a
# later database of the same layout
read_db $::env(STAGE_IN)
write_guides $::env(GUIDES)
