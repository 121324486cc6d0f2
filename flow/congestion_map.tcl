# Routing guides for the congestion map

# Load the global route
read_db $::env(FLOW_DB)

# Write the guides
write_guides $::env(FLOW_GUIDES)
puts "guides $::env(FLOW_GUIDES) written"
