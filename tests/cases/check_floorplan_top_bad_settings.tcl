# Wrong on purpose: a channel limit under the placed 11.016 um middle channel.
set bank_channel 10.0
