# Router timer settings for the hand-off

# Time gates with inputs on one net one input at a time
# The router's timer lets such inputs switch together by default, which hastens the gate; the sign-off timer
# and a top reading the views time each input alone. Left on, it made apb_psel's hold in the 1.2 GHz grade's
# views 12.7 ps worse at SS than flat timing.
set_joint_inputs 0
