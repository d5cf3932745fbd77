# Opah-TRK synthesis set-up

# Keep each state register in the encoding that the RTL gives. Recoded to one-hot, the APB
# bridge's state took the handshake registers' places, and the rtl comparison could not pair
# them with the RTL.
setattr -set fsm_encoding {"none"} w:state
