# Bad flow setting for the floorplan check: the channel partition is allowed to route on
# TopMetal2, which the top owns. Sourced after the flow settings, it must fail the
# routing_layers item of the channel.
set signal_layers(ibe_channel) Metal2-TopMetal2
