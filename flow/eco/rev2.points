# ECO 2: a token pops its history list only if the list holds an entry
u_completion.token_valid and u_completion.holds_entry
