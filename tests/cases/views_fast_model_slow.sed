# The slow model under the fast corner's name
s/^library (mcw_SS) {$/library (mcw_FF) {/
