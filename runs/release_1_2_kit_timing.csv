# Release 1.2's worst slack at the kit's cell Liberty 0.1.4, from its release run at 9bc5c20
# (run record "Release 1.2 runs", figures table): the channel's final reports, and flat timing over every mode.
name,figure,value
tullow_channel,setup_slack_ns,0.179
tullow_channel,hold_slack_ns,0.090
flat,setup_slack_ns,0.092
flat,hold_slack_ns,0.090
