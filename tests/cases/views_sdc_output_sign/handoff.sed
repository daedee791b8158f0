# Output budgets that add the clock arrival in place of taking it off
s/- \$early_arrival/+ $early_arrival/
s/- \$late_arrival/+ $late_arrival/
