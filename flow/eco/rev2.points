# ECO 2: a token pops its history list only if the list holds an entry,
# which the next state of check_valid carries with the reset
u_completion.token_valid and u_completion.check_valid/D
